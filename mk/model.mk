# PROTOCOL MODELS
# Run outside CI: each verifier exits non-zero on an error. One thread, because the parallel
# verifier missed a liveness violation that the single-thread run found.
.PHONY: model

MODEL := build/model

model:
	mkdir -p $(MODEL)
	rumur --threads 1 --output $(MODEL)/register_handshake.c model/register_handshake.m
	cc -std=c11 -O2 -mcx16 -o $(MODEL)/register_handshake $(MODEL)/register_handshake.c -lpthread
	$(MODEL)/register_handshake
	rumur --threads 1 --deadlock-detection stuck --output $(MODEL)/record_pop.c model/record_pop.m
	cc -std=c11 -O2 -mcx16 -o $(MODEL)/record_pop $(MODEL)/record_pop.c -lpthread
	$(MODEL)/record_pop

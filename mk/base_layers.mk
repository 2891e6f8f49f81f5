# BASE LAYERS
# Release 1.2 changes the die in metal only, so every layer below Metal1 of DIE_GDS must equal that
# of BASE_DIE_GDS. The dies are named by absolute path, which no flow rule matches, so the check never
# starts the flow and a missing die stops it.
.PHONY: check-base-layers test-base-layers

BASE_LAYERS := build/base_layers
BASE_LAYERS_TILE := 250
BASE_LAYERS_SCRIPTS := scripts/base_layers.py scripts/die_finish.py
BASE_LAYERS_FILES := front_end.map strmxor.log strmxor.status xor.gds layers.txt time.txt

# $(call xor_front_end,DIE,BASE DIE,FOLDER)
# strmxor exits 1 on a difference and on an error alike, so its status and its printed summary both
# go to the report, which fails on anything it cannot account for.
xor_front_end = mkdir -p $(3) && rm -f $(addprefix $(3)/,$(BASE_LAYERS_FILES)) \
  && $(PYTHON_EXE) scripts/base_layers.py map $(3)/front_end.map \
  && start=$$(date +%s) \
  && { strmxor -l -m -p $(BASE_LAYERS_TILE) -n $(THREADS) -as -bs --a-layer-map-file=$(3)/front_end.map \
       --b-layer-map-file=$(3)/front_end.map $(1) $(2) $(3)/xor.gds > $(3)/strmxor.log 2>&1; \
       echo $$? > $(3)/strmxor.status; } \
  && echo "strmxor: $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee $(3)/time.txt

# $(call report_front_end,DIE,BASE DIE,FOLDER)
report_front_end = $(PYTHON_EXE) scripts/base_layers.py report $(1) $(2) --summary $(3)/strmxor.log \
  --status "$$(cat $(3)/strmxor.status)" --xor $(3)/xor.gds --table $(3)/layers.txt

# A die compared with itself would pass whatever it holds, so the two paths must differ.
check-base-layers: $(abspath $(DIE_GDS) $(BASE_DIE_GDS)) $(BASE_LAYERS_SCRIPTS)
	test -n "$(DIE_GDS)" -a -n "$(BASE_DIE_GDS)"
	test "$(abspath $(DIE_GDS))" != "$(abspath $(BASE_DIE_GDS))"
	$(call xor_front_end,$(DIE_GDS),$(BASE_DIE_GDS),$(BASE_LAYERS))
	$(call report_front_end,$(DIE_GDS),$(BASE_DIE_GDS),$(BASE_LAYERS))

# MOVED FILLER
# One sg13g2_fill_2 of the base die's top cell is moved by 0.1 um along x. The check must fail with
# exit status 1 and name the filler's Activ, GatPoly, Cont, pSD and NWell, but none of its metal.
# Its prBoundary outline stays hidden in the row of outlines it abuts. A missing die must fail with
# an error rather than a difference.
BASE_LAYERS_TEST := $(BASE_LAYERS)/test

test-base-layers: $(abspath $(BASE_DIE_GDS)) $(BASE_LAYERS_SCRIPTS)
	test -n "$(BASE_DIE_GDS)"
	rm -rf $(BASE_LAYERS_TEST)
	mkdir -p $(BASE_LAYERS_TEST)
	$(PYTHON_EXE) scripts/base_layers.py move-filler $(BASE_DIE_GDS) $(BASE_LAYERS_TEST)/moved_filler.gds \
	  --cell sg13g2_fill_2 --shift 0.1
	$(call xor_front_end,$(BASE_LAYERS_TEST)/moved_filler.gds,$(BASE_DIE_GDS),$(BASE_LAYERS_TEST)/moved)
	$(call report_front_end,$(BASE_LAYERS_TEST)/moved_filler.gds,$(BASE_DIE_GDS),$(BASE_LAYERS_TEST)/moved) \
	  > $(BASE_LAYERS_TEST)/moved.txt; test $$? -eq 1
	cat $(BASE_LAYERS_TEST)/moved.txt
	grep -q '^BASE LAYERS FAIL: 5 of .*: Activ 1/0 .*; GatPoly 5/0 .*; Cont 6/0 .*; pSD 14/0 .*; NWell 31/0 ' \
	  $(BASE_LAYERS_TEST)/moved.txt
	! grep -qE '^(Metal|TopMetal|Via|TopVia)[0-9]' $(BASE_LAYERS_TEST)/moved.txt
	$(call xor_front_end,$(BASE_LAYERS_TEST)/missing.gds,$(BASE_DIE_GDS),$(BASE_LAYERS_TEST)/missing)
	$(call report_front_end,$(BASE_LAYERS_TEST)/missing.gds,$(BASE_DIE_GDS),$(BASE_LAYERS_TEST)/missing) \
	  > $(BASE_LAYERS_TEST)/missing.txt; test $$? -eq 2
	grep 'BASE LAYERS ERROR' $(BASE_LAYERS_TEST)/missing.txt
	@echo "moved filler and missing die both fail the check"

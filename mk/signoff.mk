# SIGN-OFF
# Every level from the sources to the die GDS and the hand-off views, the sign-off command on each
# level (partition first, since the top reads its verdict), then the project's own checks. Each step runs even after another
# has failed, so one run lists every miss; the target fails if any did.
.PHONY: signoff own-checks
SIGNOFF_CORES ?= 8
# Extra arguments for both sign-off runs, such as --record after a change that moves the recorded
# figures (runs/signoff.csv, which is then committed).
SIGNOFF_ARGS ?=
OWN_CHECKS := check-floorplan scan-shift-sim test-scan-shift mbist-gate-sim test-mbist-gate-sim xprop-sim test-xprop \
  flat-timing test-flat-timing clock-tree test-clock-tree power-grid test-power-grid pad-tables test-pad-tables \
  check-density check-tm2-spacing test-tm2-spacing latency test-latency test-spi-multicycle \
  check-signal-layers test-signal-layers check-antenna-strict test-handoff mutant-proofs test-mutant-proofs \
  test-arbiter-fairness test-arbiter-fairness-base test-arbiter-fairness-checker test-arbiter-fairness-mutants \
  test-extra-rules test-pad-rules pad-abutments test-pad-abutments check-flow-metal test-flow-check-metal pad-skew test-pad-skew directed-runs \
  test-mark-spacing

signoff:
	$(MAKE) -j1 route-pair abstract-pair THREADS=8
	$(MAKE) -j1 finish-top die-gds THREADS=8
	$(MAKE) -j1 handoff THREADS=8
	@status=0; \
	$(SIGNOFF) run signoff/channel_pair.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/elbe_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k -j1 own-checks THREADS=8 || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

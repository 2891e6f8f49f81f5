# PAD TABLES AT THE BOARD LOAD
# The margins are read from the sign-off timing and the latency check of the layouts in build/.
# Point PAD_SIGNOFF and PAD_LATENCY_LOG elsewhere to read another run.
.PHONY: pad-tables test-pad-tables

PADS := build/pads
PAD_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
PAD_CORNERS := sg13g2_io_slow_1p08V_3p0V_125C sg13g2_io_typ_1p2V_3p3V_25C sg13g2_io_fast_1p32V_3p6V_m40C
PAD_SIGNOFF ?= build/signoff/elbe_top/timing/func
PAD_LATENCY_LOG ?= $(LATENCY)/pads.log

# The latency log has its rule in mk/layout_checks.mk. No rule writes the sign-off reports: the
# sign-off runs of make signoff must have left them, or the check stops.
PAD_LIBRARY_FILES := $(PAD_CORNERS:%=$(PAD_LIBRARIES)/%.lib)
PAD_SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PAD_SIGNOFF_REPORTS = $(foreach corner,$(PAD_SIGNOFF_CORNERS),$(foreach report,setup hold max_capacitance,$(PAD_SIGNOFF)/$(corner)/$(report).rpt))

pad-tables: $(PAD_LIBRARY_FILES) $(PAD_SIGNOFF_REPORTS) $(PAD_LATENCY_LOG) doc/spec.rst scripts/pad_tables.py scripts/sso_estimate.py
	mkdir -p $(PADS)
	python3 scripts/pad_tables.py --lib-dir $(PAD_LIBRARIES) --extrapolate --signoff $(PAD_SIGNOFF) \
	  --latency-log $(PAD_LATENCY_LOG) | tee $(PADS)/pad_tables.txt; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/sso_estimate.py | tee $(PADS)/sso_estimate.txt; test $${PIPESTATUS[0]} -eq 0

# Each library case copies the kit's three corners under build/ and spoils one of them. The kit's own
# files must still pass, and must fail at 10.39 pF without --extrapolate or with no sign-off reports.
PAD_TEST := $(PADS)/test

test-pad-tables: $(PAD_LIBRARY_FILES) doc/spec.rst scripts/pad_tables.py
	rm -rf $(PAD_TEST)
	mkdir -p $(PAD_TEST)/renamed $(PAD_TEST)/short_table $(PAD_TEST)/cut_file $(PAD_TEST)/missing
	for case in renamed short_table cut_file; do \
	  for corner in $(PAD_CORNERS); do cp $(PAD_LIBRARIES)/$$corner.lib $(PAD_TEST)/$$case/; done; \
	done
	sed -i 's/cell (sg13g2_IOPadInOut30mA)/cell (sg13g2_IOPadInOut30mA_old)/' \
	  $(PAD_TEST)/renamed/sg13g2_io_typ_1p2V_3p3V_25C.lib
	sed -i '/cell (sg13g2_IOPadTriOut30mA)/,/values/{/values/{n;n;d}}' \
	  $(PAD_TEST)/short_table/sg13g2_io_fast_1p32V_3p6V_m40C.lib
	head -c 60000 $(PAD_LIBRARIES)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  > $(PAD_TEST)/cut_file/sg13g2_io_slow_1p08V_3p0V_125C.lib
	python3 scripts/pad_tables.py --lib-dir $(PAD_LIBRARIES) --extrapolate > $(PAD_TEST)/kit.txt
	@echo "kit libraries pass"
	@for case in renamed short_table cut_file missing no_extrapolation no_signoff; do \
	  case $$case in \
	    no_extrapolation) options="--lib-dir $(PAD_LIBRARIES)";; \
	    no_signoff) options="--lib-dir $(PAD_LIBRARIES) --extrapolate --signoff $(PAD_TEST)/missing";; \
	    *) options="--lib-dir $(PAD_TEST)/$$case --extrapolate";; \
	  esac; \
	  if python3 scripts/pad_tables.py $$options > $(PAD_TEST)/$$case.txt; then \
	    echo "FAIL $$case passed"; exit 1; \
	  fi; \
	  grep -q "^PAD TABLES ERROR" $(PAD_TEST)/$$case.txt || { echo "FAIL $$case gave no error line"; exit 1; }; \
	  echo "case $$case failed as expected: $$(grep '^PAD TABLES ERROR' $(PAD_TEST)/$$case.txt)"; \
	done
	grep -q "no cell sg13g2_IOPadInOut30mA in the typ library" $(PAD_TEST)/renamed.txt
	grep -q "TriOut30mA/pad cell_rise combinational from c2p (fast) is 6 x 6" $(PAD_TEST)/short_table.txt
	grep -q "ends inside group" $(PAD_TEST)/cut_file.txt
	grep -q "cannot read library" $(PAD_TEST)/missing.txt
	grep -q "outside .* extrapolation was not asked for" $(PAD_TEST)/no_extrapolation.txt
	grep -q "cannot read sign-off report" $(PAD_TEST)/no_signoff.txt

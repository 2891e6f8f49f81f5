# FLOORPLAN AND SCAN
# A check names the layout files it reads by their absolute paths, which no layout rule matches. It
# never starts the layout flow, and a missing DEF stops it.
.PHONY: check-floorplan test-floorplan-cases

# The floorplan is the placed layout. The scan chains are checked again on the routed layout of the
# pad frame stage.
check-floorplan: $(abspath $(PAIR)/placed.def $(TOP)/placed.def $(METAL)/routed.def) flow/channel_pair/config.mk \
  flow/elbe_top/config.mk signoff/pending scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --partition $(PAIR)/placed.def --top $(TOP)/placed.def --top-final $(METAL)/routed.def

test-floorplan-cases:
	python3 scripts/make_floorplan_cases.py --run

# SIGNAL LAYERS
# The die's ports stand on the bond pads in TopMetal2, so only wiring is held to TopMetal1 here.
.PHONY: check-signal-layers test-signal-layers

check-signal-layers: $(abspath $(TOP_FINAL)/elbe_top.def) scripts/check_signal_layers.py
	python3 scripts/check_signal_layers.py $(TOP_FINAL)/elbe_top.def --top-layer TopMetal1 --supplies VDD VSS IOVDD IOVSS

test-signal-layers: tests/cases/layers/above.def scripts/check_signal_layers.py
	! python3 scripts/check_signal_layers.py tests/cases/layers/above.def --top-layer TopMetal1
	python3 scripts/check_signal_layers.py tests/cases/layers/above.def --top-layer TopMetal2

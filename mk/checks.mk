# FLOORPLAN AND SCAN
# No prerequisites: a check never starts the layout flow, and a missing DEF fails it.
.PHONY: check-floorplan test-floorplan-cases

check-floorplan:
	python3 scripts/check_floorplan.py --partition $(PAIR)/placed.def --top $(TOP)/placed.def

test-floorplan-cases:
	python3 scripts/make_floorplan_cases.py --run

# SIGNAL LAYERS
# The die's ports stand on the bond pads in TopMetal2, so only wiring is held to TopMetal1 here.
.PHONY: check-signal-layers test-signal-layers

check-signal-layers:
	python3 scripts/check_signal_layers.py $(TOP)/final/elbe_top.def --top-layer TopMetal1

test-signal-layers:
	! python3 scripts/check_signal_layers.py tests/cases/layers/above.def --top-layer TopMetal1
	python3 scripts/check_signal_layers.py tests/cases/layers/above.def --top-layer TopMetal2

# FLOORPLAN AND SCAN
# No prerequisites: a check never starts the layout flow, and a missing DEF fails it.
.PHONY: check-floorplan test-floorplan-cases

check-floorplan:
	python3 scripts/check_floorplan.py --partition $(PAIR)/placed.def --top $(TOP)/placed.def

test-floorplan-cases:
	python3 scripts/make_floorplan_cases.py --run

# README PICTURE
# Generated from the routed top; commit it with the run whose figures the README gives.
.PHONY: picture

picture:
	mkdir -p doc/images
	convert $(TOP)/routed.png -resize 480x -strip doc/images/elbe_top.png

# DIE GDS
# The seal ring and the density fill are added to the flow's merged GDS, in its top cell.
.PHONY: die-gds check-density

FINISH := build/finish
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON_EXE ?= python3

# The seal ring cell takes its width along y and its height along x.
die_size = awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print $$$(1) / unit}' $(2)

$(FINISH)/sealring.gds: $(METAL)/finish.stamp
	mkdir -p $(FINISH)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$($(call die_size,8,$(TOP_RESULTS)/6_final.def)) -rd height=$$($(call die_size,7,$(TOP_RESULTS)/6_final.def)) -rd output=$(ROOT)/$@ \
	  > $(FINISH)/sealring.log 2>&1
	test -s $@

$(DIE_GDS): $(METAL)/finish.stamp $(FINISH)/sealring.gds scripts/die_finish.py
	mkdir -p $(@D) $(FINISH)
	$(PYTHON_EXE) scripts/die_finish.py --seal-ring $(FINISH)/sealring.gds --threads $(THREADS) \
	  $(TOP_RESULTS)/6_final.gds $(FINISH)/elbe_top.gds > $(FINISH)/die_finish.log 2>&1 || (tail -20 $(FINISH)/die_finish.log; false)
	sed -n '/^layer/,/^TopMetal2/p' $(FINISH)/die_finish.log
	mv $(FINISH)/elbe_top.gds $@

die-gds: $(DIE_GDS)

# No prerequisite: the check never starts the finishing step. The kit's runner exits 1 on any marker.
check-density:
	rm -rf $(FINISH)/density
	$(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(ROOT)/$(DIE_GDS) --topcell=elbe_top --density_only \
	  --mp=1 --density_thr=$(THREADS) --run_dir=$(ROOT)/$(FINISH)/density > $(FINISH)/density.log 2>&1; \
	  status=$$?; grep -E 'Density %|Violated rules' $(FINISH)/density.log; exit $$status

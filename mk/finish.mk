# DIE GDS
# The seal ring and the density fill are added to the flow's merged GDS, in its top cell. Release
# 1.1's die is built as before. Release 1.2's takes every layer below Metal1, seal ring and fill
# included, from it, so that the base layers stay as released, and refills only the metal layers.
.PHONY: die-gds die-gds-eco check-density

FINISH := build/finish
METAL_FINISH := $(METAL)/finish
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON_EXE ?= python3

# The seal ring cell takes its width along y and its height along x.
die_size = awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print $$$(1) / unit}' $(2)

$(FINISH)/sealring.gds: $(TOP)/finish.stamp
	mkdir -p $(FINISH)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$($(call die_size,8,$(TOP_ECO_RESULTS)/6_final.def)) -rd height=$$($(call die_size,7,$(TOP_ECO_RESULTS)/6_final.def)) -rd output=$(ROOT)/$@ \
	  > $(FINISH)/sealring.log 2>&1
	test -s $@

$(BASE_DIE_GDS): $(TOP)/finish.stamp $(FINISH)/sealring.gds scripts/die_finish.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/die_finish.py --seal-ring $(FINISH)/sealring.gds --threads $(THREADS) \
	  $(TOP_ECO_RESULTS)/6_final.gds $(FINISH)/elbe_top.gds > $(FINISH)/die_finish.log 2>&1 || (tail -20 $(FINISH)/die_finish.log; false)
	sed -n '/^layer/,/^TopMetal2/p' $(FINISH)/die_finish.log
	mv $(FINISH)/elbe_top.gds $@

die-gds-eco: $(BASE_DIE_GDS)

$(DIE_GDS): $(METAL)/finish.stamp $(BASE_DIE_GDS) $(FINISH)/sealring.gds scripts/die_finish.py
	mkdir -p $(@D) $(METAL_FINISH)
	$(PYTHON_EXE) scripts/die_finish.py --seal-ring $(FINISH)/sealring.gds --base-die $(BASE_DIE_GDS) --threads $(THREADS) \
	  $(TOP_RESULTS)/6_final.gds $(METAL_FINISH)/elbe_top.gds > $(METAL_FINISH)/die_finish.log 2>&1 || (tail -20 $(METAL_FINISH)/die_finish.log; false)
	sed -n '/^layer/,/^TopMetal2/p' $(METAL_FINISH)/die_finish.log
	mv $(METAL_FINISH)/elbe_top.gds $@

die-gds: $(DIE_GDS)

# No prerequisite: the check never starts the finishing step. The kit's runner exits 1 on any marker.
check-density:
	rm -rf $(FINISH)/density
	$(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(ROOT)/$(DIE_GDS) --topcell=elbe_top --density_only \
	  --mp=1 --density_thr=$(THREADS) --run_dir=$(ROOT)/$(FINISH)/density > $(FINISH)/density.log 2>&1; \
	  status=$$?; grep -E 'Density %|Violated rules' $(FINISH)/density.log; exit $$status

# SYNTHESIS
SYNTH_EXE ?= gatesyn
# $(call synthesize,TOP,OUT,SDC,FILES AND PARAMETERS)
# Black boxes are written with their parameters, which the layout tools cannot read: they go.
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(SYNTH_EXE) --run-record $(2)/synth.record \
  tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false); \
  sed -i -E 's/^(  [A-Za-z_][A-Za-z0-9_]*) \#\(.*\) (\\\S+ +\()$$/\1 \2/' $(2)/synth.v

# PLACE AND ROUTE
PNR_EXE ?= /usr/local/bin/laypnr
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=/bin/false

# The metal stage keeps its parasitics with this once its own connection check has passed.
METAL_EXTRACT_HOOK = $(ROOT)/tools/extract_pad_joins.tcl

# PICTURES
PICTURE_EXE ?= openroad

# SIMULATION
SIM_EXE ?= poppy
# One thread simulates and the build takes THREADS, so that a run never spreads over the machine.
SIM_THREADS ?= 1
# $(call simulate,FILE LIST,TOP,SEED)
simulate = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3)
# The start of a line that the simulator prints for $error or a failed assertion.
SIM_ERROR := ERROR:

# EQUIVALENCE
# $(call prove_equal,FOLDER,TOP,NETLIST,SYNTHESIS STAGES,CLOCKS,DROPPED PORTS,BLACK BOXES,RTL FILES)
prove_equal = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" $(8)
# $(call prove_mutant,FOLDER,PATCH,TOP,SDC,CLOCKS,DROPPED PORTS,BLACK BOXES,RTL FILES)
prove_mutant = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/mutant_proof.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" $(8)
# $(call eco_diff,FOLDER,TOP,NEW NETLIST,BASE NETLIST,CLOCKS,BLACK BOXES,RTL FILES)
eco_diff = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eco_diff.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)

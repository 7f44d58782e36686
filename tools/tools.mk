# ============================================================================
#  tools.mk  Synthesis, layout, simulation and equivalence tool commands
# ============================================================================

BUILD         ?= build
PYTHON        ?= python3
FLOW_THREADS  ?= 8

# Tools
SYNTH_TOOL    := gatesyn
PNR_TOOL      := laypnr
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck

# The layout runs repeat exactly at a fixed thread count.
PNR_RUN       := $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS)
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) --version)

# ============================================================================
#  Synthesis
# ============================================================================

# Levels per side: 16 gave 70,627 cells and 8 gave 60,515, so 16 is the
# nearer to the planned 80,000.
LEVELS        ?= 16

RTL_FILES     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_DIR     := $(BUILD)/synth
SYNTH_INPUTS  := tools/synth.tcl $(RTL_FILES) \
                 constraints/cob_slice.func.sdc constraints/cob_slice.common.sdc

.PHONY: synth

synth: $(SYNTH_DIR)/cob_slice.v

$(SYNTH_DIR)/cob_slice.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(LEVELS) $(FLOW_THREADS) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),LEVELS=$(LEVELS) $(TOOL_VERSIONS))

# ============================================================================
#  tools.mk  Synthesis, layout, simulation and equivalence tool commands
# ============================================================================

BUILD         ?= build
PYTHON        ?= python3
FLOW_THREADS  ?= 8
SYNTH_DIR     ?= $(BUILD)/synth
PNR_DIR       ?= $(BUILD)/pnr/base

# Tools
SYNTH_TOOL    := gatesyn
PNR_TOOL      := laypnr
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck

comma := ,
space := $(subst ,, )

# The layout runs repeat exactly at a fixed thread count.
PNR_RUN       := $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS)
# The outline change keeps the frozen netlist's logic.
export FLOW_HOOKS := $(if $(filter reduced,$(OUTLINE)),tools/pnr_hooks_frozen.tcl,tools/pnr_hooks.tcl)
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) --version)

# ============================================================================
#  Synthesis
# ============================================================================

# Levels per side: 16 gave 70,627 cells and 8 gave 60,515, so 16 is the
# nearer to the planned 80,000.
LEVELS        ?= 16

RTL_FILES     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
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

# ============================================================================
#  Equivalence
# ============================================================================

# The routed netlist against the RTL, scan held off and the scan outputs
# left out of both, since the RTL ties them low. The checker refuses paths
# through links and inputs in its own folder, so it runs in the build
# folder's real path with its inputs one folder below.
EQUIV_DIR  := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT,\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(LIB_DIR)/$(macro).lib)

# Netlist under check and its synthesis stages
EQUIV_DB      ?= $(PNR_DIR)/5_route/route.odb
EQUIV_NETLIST ?= $(PNR_DIR)/5_route/route.v
EQUIV_STAGES  ?= $(SYNTH_DIR)/stages

# The job's own thread count stands unless EQUIV_THREADS is given.
EQUIV_THREADS ?=
EQUIV_JOB      = $(if $(EQUIV_THREADS),sed 's/^threads: .*/threads: $(EQUIV_THREADS)/',cat) tools/equiv_job.yaml

.PHONY: equiv

equiv: $(EQUIV_DB) tools/equiv_job.yaml tools/remove_port.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top cob_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) tools/remove_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	{ $(EQUIV_JOB); echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; } \
	    > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml

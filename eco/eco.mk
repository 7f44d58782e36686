# ============================================================================
#  eco.mk  Cancel-only ECO of release 1.2 on the routed 1.1 layouts
# ============================================================================

ECO_DIR    := $(BUILD)/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_PATCH  := eco/cancel_only.patch
ECO_CONFIG ?= signoff/cob_slice_eco.toml

.PHONY: eco-src eco-model-test eco-bench eco-mutants eco-xcheck eco-synth

# ----------------------------------------------------------------------------
#  Patched copy
# ----------------------------------------------------------------------------

# The frozen RTL, model and testbench stay as released. The patch is applied
# to a copy, and the copy's cases are written by its own generator.
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases > /dev/null
	touch $@

$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv model/*.py) design.json)

eco-model-test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q model

# ----------------------------------------------------------------------------
#  Testbench under sign-off
# ----------------------------------------------------------------------------

eco-bench: $(ECO_SRC)/applied
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco-bench

eco-mutants: $(ECO_SRC)/applied
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only mutants,coverage --out $(BUILD)/signoff/eco-mutants

# ----------------------------------------------------------------------------
#  Four-state run of the patched copy
# ----------------------------------------------------------------------------

ECO_RTL   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
ECO_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")

eco-xcheck: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)" \
	    SIM_DIR=$(ECO_DIR)/sim XCHECK_ARGS=+cases=$(ECO_SRC)/tests/cases

# ----------------------------------------------------------------------------
#  Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The netlist that sign-off's equivalence check holds the ECO layouts to
ECO_SYNTH_DIR := $(ECO_DIR)/synth

eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# ----------------------------------------------------------------------------
#  Layout ECO
# ----------------------------------------------------------------------------

# The added logic, synthesized alone, with its registers named as in the
# patched synthesis
ECO_LOGIC_DIR := $(ECO_DIR)/logic
ECO_LOGIC     := eco/cancel_only_logic.sv
ECO_REGISTERS := --register 'reject_count[{i}]=u_control.reject_count[11][{i}]' \
                 --register 'mode_cancel_only=u_control.mode_cancel_only'

# Remade at every call, after the patched synthesis, which itself runs only
# when its inputs change; the stage below reads the list's content.
$(ECO_LOGIC_DIR)/cells.tcl: eco-synth $(SYNTH_DIR)/cob_slice.v
	@mkdir -p $(ECO_LOGIC_DIR)
	$(SYNTH_TOOL) tools/synth_patch.tcl $(ECO_LOGIC_DIR) cob_eco_cancel_only eco/cancel_only_logic.sdc $(ECO_LOGIC) \
	    > $(ECO_LOGIC_DIR)/synth.log 2>&1 || (tail -20 $(ECO_LOGIC_DIR)/synth.log; exit 1)
	$(PYTHON) scripts/eco_logic.py --logic $(ECO_LOGIC_DIR)/cob_eco_cancel_only.v --design $(ECO_SYNTH_DIR)/cob_slice.v \
	    --frozen $(SYNTH_DIR)/cob_slice.v $(ECO_REGISTERS) --prefix eco_cancel_only_ --out $@

# The ECO stage on an outline's routed database, into its own folder
ECO_PNR    := $(BUILD)/pnr/$(OUTLINE)_eco
ECO_INPUTS  = $(FLOW_COMMON) $(SDC_FILES) flow/eco.tcl $(ECO_LOGIC_DIR)/cells.tcl $(PNR_DIR)/5_route/route.odb

.PHONY: eco eco-final

eco: $(ECO_PNR)/7_eco/eco.odb
eco-final: $(ECO_PNR)/final.gds

$(ECO_PNR)/7_eco/eco.odb: $(ECO_PNR)/7_eco/inputs.sha256
	@mkdir -p $(ECO_PNR)/7_eco
	FLOW_IN=$(PNR_DIR)/5_route/route.odb FLOW_SDC=$(FUNC_SDC) ECO_CELLS=$(ECO_LOGIC_DIR)/cells.tcl \
	FLOW_OUT=$(ECO_PNR)/7_eco $(PNR_RUN) flow/eco.tcl > $(ECO_PNR)/7_eco/7_eco.log 2>&1 \
	    || (tail -20 $(ECO_PNR)/7_eco/7_eco.log; exit 1)

$(ECO_PNR)/7_eco/inputs.sha256: $(ECO_LOGIC_DIR)/cells.tcl $(PNR_DIR)/5_route/route.odb FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),$(TOOL_VERSIONS))

$(ECO_PNR)/final.def: $(ECO_PNR)/7_eco/eco.odb
	cp $(ECO_PNR)/7_eco/eco.def $@

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $(ECO_PNR)/final.def $@

# ----------------------------------------------------------------------------
#  Hand-off views of the ECO layouts
# ----------------------------------------------------------------------------

# The view rules read a routed folder, which the ECO's database fills
ECO_CONFIG_NAME = $(if $(filter reduced,$(OUTLINE)),cob_slice_reduced_eco,cob_slice_eco)

.PHONY: eco-views

$(ECO_PNR)/5_route/route.odb: $(ECO_PNR)/7_eco/eco.odb
	@mkdir -p $(ECO_PNR)/5_route
	cp $(ECO_PNR)/7_eco/eco.def $(ECO_PNR)/5_route/route.def
	cp $(ECO_PNR)/7_eco/eco.v $(ECO_PNR)/5_route/route.v
	cp $(ECO_PNR)/7_eco/eco.odb $@

# The inner make takes the ECO's database and GDS as made, since with its
# PNR_DIR the ECO's own rules would read the ECO's database as their start.
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) VIEWS_CONFIG=signoff/$(ECO_CONFIG_NAME).toml \
                 -o $(ECO_PNR)/5_route/route.odb -o $(ECO_PNR)/final.gds

eco-views: $(ECO_PNR)/5_route/route.odb $(ECO_PNR)/final.gds
	$(ECO_VIEWS_MAKE) views

# Model arcs of the ECO's package against its routed database
.PHONY: eco-model-arcs

eco-model-arcs: $(ECO_PNR)/5_route/route.odb $(ECO_PNR)/final.gds
	$(ECO_VIEWS_MAKE) model-arcs

# Worst setup and hold paths through the ECO's logic, on the flow's timer
.PHONY: eco-paths

eco-paths: $(ECO_PNR)/7_eco/eco.odb flow/eco_paths.tcl
	FLOW_IN=$(ECO_PNR)/7_eco/eco.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(ECO_PNR)/7_eco $(PNR_RUN) flow/eco_paths.tcl \
	    > $(ECO_PNR)/7_eco/eco_paths.log 2>&1 || (tail -20 $(ECO_PNR)/7_eco/eco_paths.log; exit 1)
	@grep -A1 "^==\|slack" $(ECO_PNR)/7_eco/eco_paths.rpt | grep "^==\|slack"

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

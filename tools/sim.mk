# ============================================================================
#  sim.mk  Four-state simulation of the slice
# ============================================================================

SIM_DIR     := $(BUILD)/sim
SIM_MODELS  := models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeram7_64x256.sv \
               tb/cells/ICGx1_ASAP7_75t_L.sv
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
XCHECK_RUNS ?= control core_reset ctl_reset
XCHECK_ARGS ?=

.PHONY: xcheck

# Every control output must be known once both resets have acted; the
# bench checks that itself and fails otherwise.
xcheck:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/files.f
	@for run in $(XCHECK_RUNS); do \
	    $(SIM_TOOL) sim -f $(SIM_DIR)/files.f --top cob_slice_tb --timescale 1ns/1ps \
	        --build-threads 4 +test=$$run $(XCHECK_ARGS) +period_ns=0.851 > $(SIM_DIR)/xcheck_$$run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $(SIM_DIR)/xcheck_$$run.log)" != "BENCH PASS" ]; then \
	        echo "four-state run $$run failed (exit $$status), see $(SIM_DIR)/xcheck_$$run.log"; \
	        tail -5 $(SIM_DIR)/xcheck_$$run.log; exit 1; \
	    fi; \
	    echo "four-state run $$run passed"; \
	done

# ============================================================================
#  Scan shift
# ============================================================================

SCAN_DIR     := $(BUILD)/scan
SCAN_NETLIST ?= $(PNR_DIR)/5_route/route.v
SCAN_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CUT     ?= 7:480
SCAN_PREPARE  = $(PYTHON) scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --cells $(SCAN_CELLS) \
                --models $(SIM_MODELS)
SCAN_SIM      = $(SIM_TOOL) sim --top cob_scan_shift_tb --timescale 1ns/1ps -nospecify \
                --build-threads 4 --threads 4

.PHONY: scan-shift scan-shift-cut

scan-shift:
	$(SCAN_PREPARE) --out $(SCAN_DIR)/shift
	$(SCAN_SIM) -f $(SCAN_DIR)/shift/files.f > $(SCAN_DIR)/shift/sim.log 2>&1; \
	$(PYTHON) scripts/scan_shift.py check --out $(SCAN_DIR)/shift --log $(SCAN_DIR)/shift/sim.log --status $$?

# Passes only when the copy with one chain cut fails on that chain alone.
scan-shift-cut:
	$(SCAN_PREPARE) --out $(SCAN_DIR)/cut --cut $(SCAN_CUT)
	$(SCAN_SIM) -f $(SCAN_DIR)/cut/files.f > $(SCAN_DIR)/cut/sim.log 2>&1; \
	$(PYTHON) scripts/scan_shift.py check --out $(SCAN_DIR)/cut --log $(SCAN_DIR)/cut/sim.log --status $$? \
	    | tee $(SCAN_DIR)/cut/check.log; \
	test $${PIPESTATUS[0]} -eq 1 && \
	test "$$(tail -1 $(SCAN_DIR)/cut/check.log)" = "scan shift: 15 chains passed, 1 failed (chain $(firstword $(subst :, ,$(SCAN_CUT))))"

# ============================================================================
#  Open faults
# ============================================================================

OPEN_FAULTS_DIR     := $(BUILD)/open-faults
OPEN_FAULTS_RUNS    := fault_late_cancel fault_rate_appends fault_rate_cancels
OPEN_FAULTS_TIMEOUT ?= 300

.PHONY: open-faults

# Each fault run at 16 and 8 levels. The simulator's exit and the logs are
# judged by the script alone, against the rows of signoff/pending.
open-faults:
	rm -rf $(OPEN_FAULTS_DIR)
	mkdir -p $(OPEN_FAULTS_DIR)
	$(PYTHON) model/gen_cases.py --levels 8 --out $(OPEN_FAULTS_DIR)/cases8 --runs $(OPEN_FAULTS_RUNS)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(OPEN_FAULTS_DIR)/files16.f
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/cob_slice_tb_levels8.sv > $(OPEN_FAULTS_DIR)/files8.f
	for run in $(OPEN_FAULTS_RUNS); do \
	    timeout $(OPEN_FAULTS_TIMEOUT) $(SIM_TOOL) sim -f $(OPEN_FAULTS_DIR)/files16.f --top cob_slice_tb \
	        --timescale 1ns/1ps --build-threads 4 +test=$$run +period_ns=0.851 \
	        > $(OPEN_FAULTS_DIR)/$$run.16.log 2>&1; \
	    echo $$? > $(OPEN_FAULTS_DIR)/$$run.16.status; \
	    timeout $(OPEN_FAULTS_TIMEOUT) $(SIM_TOOL) sim -f $(OPEN_FAULTS_DIR)/files8.f --top cob_slice_tb --top cob_slice_tb_levels8 \
	        --timescale 1ns/1ps --build-threads 4 +test=$$run +cases=$(OPEN_FAULTS_DIR)/cases8 +period_ns=0.851 \
	        > $(OPEN_FAULTS_DIR)/$$run.8.log 2>&1; \
	    echo $$? > $(OPEN_FAULTS_DIR)/$$run.8.status; \
	done
	$(PYTHON) scripts/check_open_faults.py --logs $(OPEN_FAULTS_DIR) --cases 16=tests/cases \
	    --cases 8=$(OPEN_FAULTS_DIR)/cases8 --pending signoff/pending

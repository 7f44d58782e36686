# ============================================================================
#  equiv.mk  Equivalence of the last netlist with the RTL
# ============================================================================

EQUIV_DIR     := $(BUILD)/equiv
EQUIV_NETLIST ?= $(PNR_DIR)/5_route/route.v
EQUIV_WALL_S  ?= 1800
EQUIV_LIBS    := $(foreach vt,LVT SLVT,\
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_BOXES   := fakeram_256x128 fakeram_256x64 fakeram7_64x256
EQUIV_BOX_LIBS := $(foreach box,$(EQUIV_BOXES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(box).lib)
empty         :=
space         := $(empty) $(empty)
comma         := ,

.PHONY: equiv

# The checker refuses paths through a link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below. Scan
# outputs are taken off both designs and the scan pins held at zero, so
# the functional mode is compared; shift mode is the scan simulation's.
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/cob_slice.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top cob_slice $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach box,$(EQUIV_BOXES),--blackbox $(box)) --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(foreach box,$(EQUIV_BOXES),models/$(box).sv) $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	$(PYTHON) tools/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v cob_slice scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'cob_slice'" \
	    "verilog_design2_top: 'cob_slice'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'ctl_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']" \
	    "hints: ['in/stages']" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" \
	    "threads: $(FLOW_THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL_S)" > $(EQUIV_DIR)/job.yaml
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence failed (exit $$status), see $(EQUIV_DIR)/run.log"; exit 1; fi

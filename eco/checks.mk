# ============================================================================
#  checks.mk  The project's own checks on the ECO layouts
# ============================================================================

ECO_DB          := $(ECO_PNR)/7_eco/eco.odb
ECO_DEF         := $(ECO_PNR)/final.def
ECO_CHECKS      := $(ECO_PNR)/8_checks
ECO_BASE_DEF    ?= $(BUILD)/pnr/base_eco/final.def
ECO_REDUCED_DEF ?= $(BUILD)/pnr/reduced_eco/final.def

# Start layout that the clock report compares with
ECO_CLOCK_BEFORE_DB ?= $(PNR_DIR)/5_route/route.odb

# Layout files that the inner make takes as they stand. The outer target
# has brought them up to date, and walking the ECO's rules again would
# repeat the patch synthesis, which they run at every call.
ECO_KEPT  = $(ECO_DB) $(ECO_DEF) $(ECO_PNR)/final.gds $(ECO_CLOCK_BEFORE_DB) $(ECO_BASE_DEF) $(ECO_REDUCED_DEF)
ECO_INNER = --no-print-directory $(addprefix -o ,$(sort $(ECO_KEPT)))

.PHONY: eco-check-floorplan eco-check-vt eco-route-check eco-scan-shift eco-scan-shift-cut eco-equiv \
        eco-clock-report eco-hold-report eco-check-outline

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------

eco-check-floorplan: $(ECO_DEF)
	$(MAKE) $(ECO_INNER) check-floorplan FLOORPLAN_DB=$(ECO_DEF) FLOORPLAN_DEF=$(ECO_DEF)

eco-check-vt: $(ECO_PNR)/final.gds scripts/check_vt.py
	$(PYTHON) scripts/check_vt.py --def $(ECO_DEF)

# The routing log and reports are those of the ECO stage.
eco-route-check: $(ECO_DB) flow/route_checks.tcl scripts/check_route.py
	@mkdir -p $(ECO_CHECKS)
	FLOW_IN=$(ECO_DB) FLOW_OUT=$(ECO_CHECKS) $(PNR_RUN) flow/route_checks.tcl \
	    > $(ECO_CHECKS)/8_checks.log 2>&1 || (tail -20 $(ECO_CHECKS)/8_checks.log; exit 1)
	$(PYTHON) scripts/check_route.py --route $(ECO_PNR)/7_eco --log 7_eco.log --checks $(ECO_CHECKS)

eco-check-outline: $(ECO_BASE_DEF) $(ECO_REDUCED_DEF)
	$(MAKE) $(ECO_INNER) check-outline OUTLINE_BASE_DEF=$(ECO_BASE_DEF) OUTLINE_REDUCED_DEF=$(ECO_REDUCED_DEF)

# ----------------------------------------------------------------------------
#  Scan shift and equivalence
# ----------------------------------------------------------------------------

eco-scan-shift: $(ECO_DB)
	$(MAKE) $(ECO_INNER) scan-shift SCAN_NETLIST=$(ECO_PNR)/7_eco/eco.v SCAN_DIR=$(ECO_CHECKS)/scan

eco-scan-shift-cut: $(ECO_DB)
	$(MAKE) $(ECO_INNER) scan-shift-cut SCAN_NETLIST=$(ECO_PNR)/7_eco/eco.v SCAN_DIR=$(ECO_CHECKS)/scan

# The ECO netlist against the patched RTL, with the patched synthesis's
# stages as hints
ECO_EQUIV_DIR := $(dir $(EQUIV_DIR))eco/equiv/$(OUTLINE)

eco-equiv: $(ECO_DB)
	$(MAKE) $(ECO_INNER) equiv RTL_FILES="$(ECO_RTL)" EQUIV_DB=$(ECO_DB) EQUIV_NETLIST=$(ECO_PNR)/7_eco/eco.v \
	    EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_DIR=$(ECO_EQUIV_DIR)

# ----------------------------------------------------------------------------
#  Clock tree and hold cells
# ----------------------------------------------------------------------------

# Registers that the ECO adds, and the largest move of the mean insertion
# delay at the other registers, in ps
ECO_ADDED_REGISTERS := u_control.mode_cancel_only \
                       $(foreach bit,$(shell seq 0 31),u_control.reject_count[11][$(bit)])
ECO_INSERTION_LIMIT ?= 2.0

# Both layouts are reported in the same run, the start layout on the leaves
# that the added registers joined.
eco-clock-report: $(ECO_DB) $(ECO_CLOCK_BEFORE_DB) flow/clock_report.tcl scripts/clock_change.py
	@mkdir -p $(ECO_CHECKS)
	@printf '%s$$_DFFE_PP_\n' $(foreach name,$(ECO_ADDED_REGISTERS),'$(name)') > $(ECO_CHECKS)/added_registers.txt
	CLOCK_REPORT_EXCLUDE=$(ECO_CHECKS)/added_registers.txt \
	    $(MAKE) $(ECO_INNER) clock-report CLOCK_REPORT_DB=$(ECO_DB) CLOCK_REPORT_DIR=$(ECO_CHECKS)/clock
	CLOCK_REPORT_EXCLUDE=$(ECO_CHECKS)/added_registers.txt CLOCK_REPORT_LEAVES=$(ECO_CHECKS)/clock/leaves.txt \
	    $(MAKE) $(ECO_INNER) clock-report CLOCK_REPORT_DB=$(ECO_CLOCK_BEFORE_DB) CLOCK_REPORT_DIR=$(ECO_CHECKS)/clock_before
	$(PYTHON) scripts/clock_change.py --before $(ECO_CHECKS)/clock_before --after $(ECO_CHECKS)/clock \
	    --added $(words $(ECO_ADDED_REGISTERS)) --limit $(ECO_INSERTION_LIMIT)

eco-hold-report: $(ECO_DB)
	$(MAKE) $(ECO_INNER) hold-report HOLD_REPORT_DB=$(ECO_DB) HOLD_REPORT_DIR=$(ECO_CHECKS)/hold

# ----------------------------------------------------------------------------
#  Lists for the whole sign-off
# ----------------------------------------------------------------------------

ECO_OWN_CHECKS         := eco-check-floorplan eco-check-vt eco-route-check eco-scan-shift eco-scan-shift-cut \
                          eco-xcheck eco-equiv eco-clock-report eco-hold-report
ECO_OWN_CHECKS_REDUCED := eco-check-outline eco-check-floorplan-reduced eco-check-vt-reduced \
                          eco-route-check-reduced eco-scan-shift-reduced eco-equiv-reduced \
                          eco-clock-report-reduced eco-hold-report-reduced

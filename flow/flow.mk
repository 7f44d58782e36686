# ============================================================================
#  flow.mk  Layout stages of cob_slice from netlist to GDS
# ============================================================================

BUILD       ?= build
PYTHON      ?= python3
OUTLINE     ?= base
SYNTH_DIR   ?= $(BUILD)/synth
PNR_DIR     ?= $(BUILD)/pnr/$(OUTLINE)
FUNC_SDC    := constraints/cob_slice.func.sdc
SDC_FILES   := $(FUNC_SDC) constraints/cob_slice.common.sdc
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl $(FLOW_HOOKS)

.PHONY: floorplan scan place cts route final reduced picture picture-final check-floorplan check-outline bumps bumps-reduced pin-order \
        early clock-report hold-report tree-paths FORCE

# $(call content_stamp,FILE,INPUTS,WORDS): FILE holds the hashes of the
# inputs' contents and the words, and is rewritten only when they change,
# so a stage is redone when its inputs' content changes, not their dates.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call stage,NAME,SCRIPT): runs one stage script into its own folder
define stage
	@mkdir -p $(PNR_DIR)/$(1)
	FLOW_OUT=$(PNR_DIR)/$(1) $(PNR_RUN) $(2) > $(PNR_DIR)/$(1)/$(1).log 2>&1 \
	    || (tail -20 $(PNR_DIR)/$(1)/$(1).log; exit 1)
endef

# ============================================================================
#  Stages
# ============================================================================

floorplan: $(PNR_DIR)/1_floorplan/floorplan.odb
scan:      $(PNR_DIR)/2_scan/scan.odb
place:     $(PNR_DIR)/3_place/place.odb
cts:       $(PNR_DIR)/4_cts/cts.odb
route:     $(PNR_DIR)/5_route/route.odb
final:     $(PNR_DIR)/final.gds

# Floorplan
FLOORPLAN_INPUTS = $(FLOW_COMMON) $(SDC_FILES) $(SYNTH_DIR)/cob_slice.v \
                    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl

$(PNR_DIR)/1_floorplan/floorplan.odb: $(PNR_DIR)/1_floorplan/inputs.sha256
	$(call stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/1_floorplan/inputs.sha256: $(SYNTH_DIR)/cob_slice.v FORCE
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

# Scan flops
SCAN_INPUTS = $(FLOW_COMMON) flow/scan_swap.tcl $(PNR_DIR)/1_floorplan/floorplan.odb

$(PNR_DIR)/2_scan/scan.odb: $(PNR_DIR)/2_scan/inputs.sha256
	$(call stage,2_scan,flow/scan_swap.tcl)

$(PNR_DIR)/2_scan/inputs.sha256: $(PNR_DIR)/1_floorplan/floorplan.odb FORCE
	$(call content_stamp,$@,$(SCAN_INPUTS),$(TOOL_VERSIONS))

# Placement
PLACE_INPUTS = $(FLOW_COMMON) $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl \
                $(PNR_DIR)/2_scan/scan.odb

$(PNR_DIR)/3_place/place.odb: $(PNR_DIR)/3_place/inputs.sha256
	$(call stage,3_place,flow/place.tcl)

$(PNR_DIR)/3_place/inputs.sha256: $(PNR_DIR)/2_scan/scan.odb FORCE
	$(call content_stamp,$@,$(PLACE_INPUTS),$(TOOL_VERSIONS))

# Clock trees and timing repair. The reduced outline starts from the base's
# database after its tree, whose netlist, tree and chains it keeps, and
# places it again in the smaller core.
ifeq ($(OUTLINE),reduced)
CTS_SCRIPT := flow/reduce.tcl
CTS_FROM   := $(BUILD)/pnr/base/4_cts/cts.odb
CTS_INPUTS  = $(FLOW_COMMON) $(SDC_FILES) flow/reduce.tcl flow/grid.tcl $(CTS_FROM)
else
CTS_SCRIPT := flow/cts.tcl
CTS_FROM   := $(PNR_DIR)/3_place/place.odb
CTS_INPUTS  = $(FLOW_COMMON) $(SDC_FILES) flow/cts.tcl flow/scan_stitch.tcl $(PNR_DIR)/3_place/place.odb
endif

$(PNR_DIR)/4_cts/cts.odb: $(PNR_DIR)/4_cts/inputs.sha256
	$(call stage,4_cts,$(CTS_SCRIPT))

$(PNR_DIR)/4_cts/inputs.sha256: $(CTS_FROM) FORCE
	$(call content_stamp,$@,$(CTS_INPUTS),$(TOOL_VERSIONS))

# Routing and fill
ROUTE_INPUTS = $(FLOW_COMMON) $(SDC_FILES) flow/route.tcl $(PNR_DIR)/4_cts/cts.odb

$(PNR_DIR)/5_route/route.odb: $(PNR_DIR)/5_route/inputs.sha256
	$(call stage,5_route,flow/route.tcl)

$(PNR_DIR)/5_route/inputs.sha256: $(PNR_DIR)/4_cts/cts.odb FORCE
	$(call content_stamp,$@,$(ROUTE_INPUTS),$(TOOL_VERSIONS))

# Hand-off layout: the routed DEF and its GDS with the kit's cells merged in
$(PNR_DIR)/final.def: $(PNR_DIR)/5_route/route.odb
	cp $(PNR_DIR)/5_route/route.def $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $(PNR_DIR)/final.def $@

# Reduced outline, after the base's placement
reduced:
	$(MAKE) OUTLINE=base cts
	$(MAKE) OUTLINE=reduced final

# Stage inputs
$(PNR_DIR)/1_floorplan/floorplan.odb: export FLOW_NETLIST = $(SYNTH_DIR)/cob_slice.v
$(PNR_DIR)/1_floorplan/floorplan.odb: export FLOW_SDC     = $(FUNC_SDC)
$(PNR_DIR)/2_scan/scan.odb:           export FLOW_IN      = $(PNR_DIR)/1_floorplan/floorplan.odb
$(PNR_DIR)/3_place/place.odb:         export FLOW_IN      = $(PNR_DIR)/2_scan/scan.odb
$(PNR_DIR)/3_place/place.odb:         export FLOW_SDC     = $(FUNC_SDC)
$(PNR_DIR)/4_cts/cts.odb:             export FLOW_IN      = $(CTS_FROM)
$(PNR_DIR)/4_cts/cts.odb:             export FLOW_SDC     = $(FUNC_SDC)
$(PNR_DIR)/5_route/route.odb:         export FLOW_IN      = $(PNR_DIR)/4_cts/cts.odb
$(PNR_DIR)/5_route/route.odb:         export FLOW_SDC     = $(FUNC_SDC)

# ============================================================================
#  Checks and pictures
# ============================================================================

# The placed layout: the placement stage, or for the reduced outline the
# stage that places it again
ifeq ($(OUTLINE),reduced)
PLACED_STAGE := 4_cts/cts
else
PLACED_STAGE := 3_place/place
endif

# Picture of the placed layout
picture: $(PNR_DIR)/$(PLACED_STAGE).png

$(PNR_DIR)/$(PLACED_STAGE).png: $(PNR_DIR)/$(PLACED_STAGE).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/$(PLACED_STAGE).def PICTURE_PNG=$(@:.png=_full.png) \
	    openroad -no_splash -exit flow/picture.tcl > $(@:.png=_picture.log) 2>&1
	magick $(@:.png=_full.png) -resize 560x -colors 32 $@

# Picture of the routed layout
picture-final: $(PNR_DIR)/final.png

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$(@:.png=_full.png) \
	    openroad -no_splash -exit flow/picture.tcl > $(@:.png=_picture.log) 2>&1
	magick $(@:.png=_full.png) -resize 560x -colors 32 $@

# Floorplan and scan targets on the placed layout
FLOORPLAN_DB  ?= $(PNR_DIR)/$(PLACED_STAGE).odb
FLOORPLAN_DEF ?= $(PNR_DIR)/$(PLACED_STAGE).def

check-floorplan: $(FLOORPLAN_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --settings flow/settings.tcl \
	    --pin-order flow/cob_slice.pin_order --outline $(OUTLINE)

# Pins off the east edge and every memory unchanged by the outline change
OUTLINE_BASE_DEF    ?= $(BUILD)/pnr/base/final.def
OUTLINE_REDUCED_DEF ?= $(BUILD)/pnr/reduced/final.def

check-outline: $(OUTLINE_BASE_DEF) $(OUTLINE_REDUCED_DEF)
	$(PYTHON) scripts/check_outline.py --base $(OUTLINE_BASE_DEF) \
	    --reduced $(OUTLINE_REDUCED_DEF) --settings flow/settings.tcl

# Supply bump feed points for the sign-off of the power grid, written from
# the floorplan's mesh into the committed file
bumps: $(PNR_DIR)/1_floorplan/floorplan.odb
	$(PYTHON) scripts/write_bumps.py --def $(PNR_DIR)/1_floorplan/floorplan.def --out flow/cob_slice.bumps.toml

# The reduced outline's feed points: the base's bumps that stay over it
bumps-reduced: $(BUILD)/pnr/reduced/4_cts/cts.odb
	$(PYTHON) scripts/write_bumps.py --def $(BUILD)/pnr/reduced/4_cts/cts.def \
	    --pattern-def $(BUILD)/pnr/base/1_floorplan/floorplan.def --out flow/cob_slice_reduced.bumps.toml

# West pin order, recorded once at RTL freeze into the committed file
pin-order: $(PNR_DIR)/1_floorplan/floorplan.odb
	$(PYTHON) scripts/write_pin_order.py --def $(PNR_DIR)/1_floorplan/floorplan.def --out flow/cob_slice.pin_order

# Clock tree figures of the routed layout at the slow and fast corners
CLOCK_REPORT_DB  ?= $(PNR_DIR)/5_route/route.odb
CLOCK_REPORT_DIR ?= $(PNR_DIR)/6_checks/clock

clock-report: $(CLOCK_REPORT_DB) flow/clock_report.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/clock.rpt $(CLOCK_REPORT_DIR)/clock.txt
	FLOW_IN=$(CLOCK_REPORT_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(CLOCK_REPORT_DIR) $(PNR_RUN) flow/clock_report.tcl \
	    > $(CLOCK_REPORT_DIR)/clock.log 2>&1 || (tail -20 $(CLOCK_REPORT_DIR)/clock.log; exit 1)
	@cat $(CLOCK_REPORT_DIR)/clock.rpt

# Hold cells of the routed layout by endpoint class, and hold at each mode
# and corner with the cells removed
HOLD_REPORT_DB  ?= $(PNR_DIR)/5_route/route.odb
HOLD_REPORT_DIR ?= $(PNR_DIR)/6_checks/hold
SHIFT_SDC       := constraints/cob_slice.shift.sdc

hold-report: $(HOLD_REPORT_DB) flow/hold_report.tcl $(FLOW_COMMON) $(SDC_FILES) $(SHIFT_SDC)
	@mkdir -p $(HOLD_REPORT_DIR)
	@rm -f $(HOLD_REPORT_DIR)/hold.rpt
	FLOW_IN=$(HOLD_REPORT_DB) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_OUT=$(HOLD_REPORT_DIR) \
	    $(PNR_RUN) flow/hold_report.tcl > $(HOLD_REPORT_DIR)/hold.log 2>&1 || (tail -20 $(HOLD_REPORT_DIR)/hold.log; exit 1)
	@cat $(HOLD_REPORT_DIR)/hold.rpt

# Constraints and taps before routing
early: $(PNR_DIR)/3_place/place.odb
	signoff run signoff/cob_slice.toml --early $(PNR_DIR)/3_place/place.def \
	    --out $(BUILD)/signoff/early

# Clock tree levels, fanouts and deepest path, and scan neighbours by tree
# leaf, of the routed layout
TREE_DIR ?= $(PNR_DIR)/6_checks/tree

tree-paths: $(PNR_DIR)/5_route/route.odb flow/tree_paths.tcl scripts/scan_leaves.py
	@mkdir -p $(TREE_DIR)
	FLOW_IN=$(PNR_DIR)/5_route/route.odb FLOW_OUT=$(TREE_DIR) $(PNR_RUN) flow/tree_paths.tcl \
	    > $(TREE_DIR)/tree.log 2>&1 || (tail -20 $(TREE_DIR)/tree.log; exit 1)
	$(PYTHON) scripts/scan_leaves.py $(PNR_DIR)/5_route/route.def > $(TREE_DIR)/scan_leaves.rpt
	@cat $(TREE_DIR)/tree_paths.rpt $(TREE_DIR)/scan_leaves.rpt

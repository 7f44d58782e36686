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

.PHONY: repeatability clock-picture clock-report-signoff floorplan scan place cts route final reduced picture picture-final check-floorplan check-outline bumps bumps-reduced pin-order \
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
                    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl \
                    flow/cob_slice.south_pins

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
PLACE_INPUTS = $(FLOW_COMMON) $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/cob_slice.spares \
                $(PNR_DIR)/2_scan/scan.odb

$(PNR_DIR)/3_place/place.odb: $(PNR_DIR)/3_place/inputs.sha256
	$(call stage,3_place,flow/place.tcl)

$(PNR_DIR)/3_place/inputs.sha256: $(PNR_DIR)/2_scan/scan.odb FORCE
	$(call content_stamp,$@,$(PLACE_INPUTS),$(TOOL_VERSIONS))

# Clock trees and timing repair
CTS_INPUTS = $(FLOW_COMMON) $(SDC_FILES) flow/cts.tcl flow/scan_stitch.tcl $(PNR_DIR)/3_place/place.odb

$(PNR_DIR)/4_cts/cts.odb: $(PNR_DIR)/4_cts/inputs.sha256
	$(call stage,4_cts,flow/cts.tcl)

$(PNR_DIR)/4_cts/inputs.sha256: $(PNR_DIR)/3_place/place.odb FORCE
	$(call content_stamp,$@,$(CTS_INPUTS),$(TOOL_VERSIONS))

# Routing and fill. The reduced outline is made from the base's routed
# database, whose cells, tree, hold cells and wires it keeps.
ifeq ($(OUTLINE),reduced)
ROUTE_SCRIPT := flow/reduce.tcl
ROUTE_FROM   := $(BUILD)/pnr/base/5_route/route.odb
ROUTE_INPUTS  = $(FLOW_COMMON) $(SDC_FILES) flow/reduce.tcl flow/grid.tcl $(ROUTE_FROM)
else
ROUTE_SCRIPT := flow/route.tcl
ROUTE_FROM   := $(PNR_DIR)/4_cts/cts.odb
ROUTE_INPUTS  = $(FLOW_COMMON) $(SDC_FILES) flow/route.tcl flow/clock_vt.tcl $(ROUTE_FROM)
endif

$(PNR_DIR)/5_route/route.odb: $(PNR_DIR)/5_route/inputs.sha256
	$(call stage,5_route,$(ROUTE_SCRIPT))

$(PNR_DIR)/5_route/inputs.sha256: $(ROUTE_FROM) FORCE
	$(call content_stamp,$@,$(ROUTE_INPUTS),$(TOOL_VERSIONS))

# Hand-off layout: the routed DEF and its GDS with the kit's cells merged in
$(PNR_DIR)/final.def: $(PNR_DIR)/5_route/route.odb
	cp $(PNR_DIR)/5_route/route.def $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $(PNR_DIR)/final.def $@

# Reduced outline, after the base's routing
reduced:
	$(MAKE) OUTLINE=base route
	$(MAKE) OUTLINE=reduced final

# Stage inputs
$(PNR_DIR)/1_floorplan/floorplan.odb: export FLOW_NETLIST = $(SYNTH_DIR)/cob_slice.v
$(PNR_DIR)/1_floorplan/floorplan.odb: export FLOW_SDC     = $(FUNC_SDC)
$(PNR_DIR)/2_scan/scan.odb:           export FLOW_IN      = $(PNR_DIR)/1_floorplan/floorplan.odb
$(PNR_DIR)/3_place/place.odb:         export FLOW_IN      = $(PNR_DIR)/2_scan/scan.odb
$(PNR_DIR)/3_place/place.odb:         export FLOW_SDC     = $(FUNC_SDC)
$(PNR_DIR)/4_cts/cts.odb:             export FLOW_IN      = $(PNR_DIR)/3_place/place.odb
$(PNR_DIR)/4_cts/cts.odb:             export FLOW_SDC     = $(FUNC_SDC)
$(PNR_DIR)/5_route/route.odb:         export FLOW_IN      = $(ROUTE_FROM)
$(PNR_DIR)/5_route/route.odb:         export FLOW_SDC     = $(FUNC_SDC)

# ============================================================================
#  Checks and pictures
# ============================================================================

# The placed layout: the placement stage, or for the reduced outline the
# stage that makes it from the base
ifeq ($(OUTLINE),reduced)
PLACED_STAGE := 5_route/route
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
bumps-reduced: $(BUILD)/pnr/reduced/5_route/route.odb
	$(PYTHON) scripts/write_bumps.py --def $(BUILD)/pnr/reduced/5_route/route.def \
	    --pattern-def $(BUILD)/pnr/base/1_floorplan/floorplan.def --out flow/cob_slice_reduced.bumps.toml

# West pin order, recorded once at RTL freeze into the committed file
pin-order: $(PNR_DIR)/1_floorplan/floorplan.odb
	$(PYTHON) scripts/write_pin_order.py --def $(PNR_DIR)/1_floorplan/floorplan.def --out flow/cob_slice.pin_order

# Clock tree figures of the routed layout at the slow and fast corners,
# held to the structure's targets. The mean insertion at SS and the memory
# lead at FF are the figures that the specification derives (section 10.1).
CLOCK_REPORT_DB  ?= $(PNR_DIR)/5_route/route.odb
CLOCK_REPORT_DIR ?= $(PNR_DIR)/6_checks/clock
CLOCK_DERIVED_SS ?= 347
CLOCK_LEAD_FF    ?= 30
ifeq ($(OUTLINE),reduced)
CLOCK_REPORT_OTHER ?= $(BUILD)/pnr/base/6_checks/clock/clock.txt
endif

clock-report: $(CLOCK_REPORT_DB) flow/clock_report.tcl scripts/check_clock.py $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/clock.rpt $(CLOCK_REPORT_DIR)/clock.txt
	FLOW_IN=$(CLOCK_REPORT_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(CLOCK_REPORT_DIR) CLOCK_REPORT_OTHER=$(CLOCK_REPORT_OTHER) \
	    $(PNR_RUN) flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock.log 2>&1 || (tail -20 $(CLOCK_REPORT_DIR)/clock.log; exit 1)
	@cat $(CLOCK_REPORT_DIR)/clock.rpt
	$(PYTHON) scripts/check_clock.py --figures $(CLOCK_REPORT_DIR)/clock.txt --derived-ss $(CLOCK_DERIVED_SS) \
	    --lead-ff $(CLOCK_LEAD_FF) --key clock-report$(if $(filter reduced,$(OUTLINE)),-reduced)

# The same figures on sign-off's parasitics of the last sign-off run, for
# comparison; its targets are judged on the flow's own extraction above
SIGNOFF_NAME = $(if $(filter reduced,$(OUTLINE)),cob_slice_reduced,cob_slice)

clock-report-signoff: $(CLOCK_REPORT_DB) flow/clock_report.tcl
	@mkdir -p $(CLOCK_REPORT_DIR)-signoff
	FLOW_IN=$(CLOCK_REPORT_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(CLOCK_REPORT_DIR)-signoff CLOCK_REPORT_OTHER= \
	    CLOCK_REPORT_SPEF_SLOW=$(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef \
	    CLOCK_REPORT_SPEF_FAST=$(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef \
	    $(PNR_RUN) flow/clock_report.tcl > $(CLOCK_REPORT_DIR)-signoff/clock.log 2>&1 \
	    || (tail -20 $(CLOCK_REPORT_DIR)-signoff/clock.log; exit 1)
	@cat $(CLOCK_REPORT_DIR)-signoff/clock.rpt

# Hold cells of the routed layout by endpoint class, and hold at each mode
# and corner with the cells removed
HOLD_REPORT_DB  ?= $(PNR_DIR)/5_route/route.odb
HOLD_REPORT_DIR ?= $(PNR_DIR)/6_checks/hold
SHIFT_SDC       := constraints/cob_slice.shift.sdc

# The count is held to release 1.2's base, and the reduced outline's to
# 10% over the base's.
HOLD_MAX_CELLS  ?= 4677
ifeq ($(OUTLINE),reduced)
HOLD_REPORT_BASE ?= $(BUILD)/pnr/base/6_checks/hold/hold.rpt
endif

hold-report: $(HOLD_REPORT_DB) flow/hold_report.tcl scripts/check_hold.py $(FLOW_COMMON) $(SDC_FILES) $(SHIFT_SDC)
	@mkdir -p $(HOLD_REPORT_DIR)
	@rm -f $(HOLD_REPORT_DIR)/hold.rpt
	FLOW_IN=$(HOLD_REPORT_DB) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_OUT=$(HOLD_REPORT_DIR) \
	    $(PNR_RUN) flow/hold_report.tcl > $(HOLD_REPORT_DIR)/hold.log 2>&1 || (tail -20 $(HOLD_REPORT_DIR)/hold.log; exit 1)
	@cat $(HOLD_REPORT_DIR)/hold.rpt
	$(PYTHON) scripts/check_hold.py --report $(HOLD_REPORT_DIR)/hold.rpt --max-cells $(HOLD_MAX_CELLS) \
	    $(if $(HOLD_REPORT_BASE),--base $(HOLD_REPORT_BASE)) --key hold-report$(if $(filter reduced,$(OUTLINE)),-reduced)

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

# The base built again at another thread count in a folder of its own, its
# trunk and H-tree and its clock figures held to this build's
REPEAT_THREADS ?= 4
REPEAT_BUILD   ?= $(BUILD)/repeat

repeatability: $(PNR_DIR)/5_route/route.odb
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory BUILD=$(REPEAT_BUILD) FLOW_THREADS=$(REPEAT_THREADS) clock-report
	test -f $(REPEAT_BUILD)/pnr/base/6_checks/clock/clock.txt
	$(PYTHON) scripts/check_repeat.py --def-a $(PNR_DIR)/5_route/route.def \
	    --def-b $(REPEAT_BUILD)/pnr/base/5_route/route.def \
	    --clock-a $(PNR_DIR)/6_checks/clock/clock.txt --clock-b $(REPEAT_BUILD)/pnr/base/6_checks/clock/clock.txt

# Picture of the clock structure of the routed layout: trunk and H-tree in
# red, gated copies in blue, branch roots in green, memory leads in orange,
# spare islands in purple, and the east strip shaded
clock-picture: $(PNR_DIR)/clock_structure.png

$(PNR_DIR)/clock_structure.png: $(PNR_DIR)/final.def flow/clock_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/clock_picture.py $(PNR_DIR)/final.def $@

# ============================================================================
#  views.mk  Hand-off views of the routed block
# ============================================================================

VIEWS_DIR     = $(PNR_DIR)/views
VIEW_CORNERS := slow fast typical
LAYOUT_VIEWS  = $(addprefix $(VIEWS_DIR)/cob_slice,.lef .v .spef .sdc .model.sdc)
TIMING_VIEWS  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cob_slice_$(corner).lib)

.PHONY: views

views: $(LAYOUT_VIEWS) $(TIMING_VIEWS) scripts/check_views.py
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --def $(PNR_DIR)/5_route/route.def \
	    --corners $(VIEW_CORNERS)

# Abstract, netlist, parasitics and constraints
LAYOUT_VIEW_INPUTS = $(FLOW_COMMON) $(SDC_FILES) flow/views.tcl $(PNR_DIR)/5_route/route.odb

$(LAYOUT_VIEWS) &: $(VIEWS_DIR)/inputs.sha256
	$(call stage,views,flow/views.tcl)

$(VIEWS_DIR)/inputs.sha256: $(PNR_DIR)/5_route/route.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_VIEW_INPUTS),$(TOOL_VERSIONS))

$(LAYOUT_VIEWS): export FLOW_IN  = $(PNR_DIR)/5_route/route.odb
$(LAYOUT_VIEWS): export FLOW_SDC = $(FUNC_SDC)

# Timing models, one run a corner
TIMING_VIEW_INPUTS = $(FLOW_COMMON) flow/views.tcl $(PNR_DIR)/5_route/route.odb \
                     $(VIEWS_DIR)/cob_slice.spef $(VIEWS_DIR)/cob_slice.model.sdc

$(VIEWS_DIR)/cob_slice_%.lib: $(VIEWS_DIR)/%.sha256
	FLOW_CORNER=$* FLOW_OUT=$(VIEWS_DIR) $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/$*.log; exit 1)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(corner).sha256): $(VIEWS_DIR)/%.sha256: $(LAYOUT_VIEWS) FORCE
	$(call content_stamp,$@,$(TIMING_VIEW_INPUTS),$* $(TOOL_VERSIONS))

$(TIMING_VIEWS): export FLOW_IN  = $(PNR_DIR)/5_route/route.odb
$(TIMING_VIEWS): export FLOW_SDC = $(VIEWS_DIR)/cob_slice.model.sdc

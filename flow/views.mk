# ============================================================================
#  views.mk  Hand-off views of the routed block
# ============================================================================

VIEWS_DIR      = $(PNR_DIR)/views
VIEWS_WORK     = $(PNR_DIR)/views_work
VIEW_CORNERS  := slow fast typical
VIEWS_CONFIG   = signoff/$(if $(filter reduced,$(OUTLINE)),cob_slice_reduced,cob_slice).toml
BUMP_FILE      = flow/$(if $(filter reduced,$(OUTLINE)),cob_slice_reduced,cob_slice).bumps.toml
MODE_SDC_FILES = constraints/cob_slice.func.sdc constraints/cob_slice.shift.sdc constraints/cob_slice.common.sdc

LAYOUT_VIEWS   = $(addprefix $(VIEWS_DIR)/cob_slice,.lef .v .spef .func.sdc)
SHIFT_VIEWS    = $(VIEWS_DIR)/cob_slice.shift.sdc
TIMING_VIEWS   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cob_slice_$(corner).lib)
FLOW_COPIES    = $(VIEWS_DIR)/cob_slice.pin_order $(VIEWS_DIR)/$(notdir $(BUMP_FILE))
SDC_COPIES     = $(addprefix $(VIEWS_DIR)/,$(MODE_SDC_FILES))
PACKAGE        = $(VIEWS_DIR)/cob_slice.gds $(LAYOUT_VIEWS) $(SHIFT_VIEWS) $(TIMING_VIEWS) \
                 $(FLOW_COPIES) $(SDC_COPIES)
MANIFEST       = $(VIEWS_DIR)/cob_slice.manifest

.PHONY: views

views: $(MANIFEST) scripts/check_views.py
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --def $(PNR_DIR)/5_route/route.def \
	    --corners $(VIEW_CORNERS) --config $(VIEWS_CONFIG) --copies flow/cob_slice.pin_order $(BUMP_FILE)

# ============================================================================
#  Written from the routed database
# ============================================================================

# Abstract, netlist, parasitics and functional constraints
LAYOUT_VIEW_INPUTS = $(FLOW_COMMON) $(SDC_FILES) flow/views.tcl $(PNR_DIR)/5_route/route.odb
LAYOUT_OUTPUTS     = $(LAYOUT_VIEWS) $(VIEWS_WORK)/cob_slice.model.sdc

$(LAYOUT_OUTPUTS) &: $(VIEWS_WORK)/layout.sha256
	@mkdir -p $(VIEWS_DIR)
	FLOW_OUT=$(VIEWS_DIR) FLOW_WORK=$(VIEWS_WORK) FLOW_MODE=func $(PNR_RUN) flow/views.tcl \
	    > $(VIEWS_WORK)/layout.log 2>&1 || (tail -20 $(VIEWS_WORK)/layout.log; exit 1)

$(VIEWS_WORK)/layout.sha256: $(PNR_DIR)/5_route/route.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_VIEW_INPUTS),$(TOOL_VERSIONS))

$(LAYOUT_OUTPUTS): export FLOW_IN  = $(PNR_DIR)/5_route/route.odb
$(LAYOUT_OUTPUTS): export FLOW_SDC = $(FUNC_SDC)

# Scan shift constraints, read over the parasitics of the functional run
SHIFT_VIEW_INPUTS = $(FLOW_COMMON) constraints/cob_slice.shift.sdc constraints/cob_slice.common.sdc \
                    flow/views.tcl $(PNR_DIR)/5_route/route.odb $(VIEWS_DIR)/cob_slice.spef

$(SHIFT_VIEWS): $(VIEWS_WORK)/shift.sha256
	@mkdir -p $(VIEWS_DIR)
	FLOW_OUT=$(VIEWS_DIR) FLOW_MODE=shift $(PNR_RUN) flow/views.tcl \
	    > $(VIEWS_WORK)/shift.log 2>&1 || (tail -20 $(VIEWS_WORK)/shift.log; exit 1)

$(VIEWS_WORK)/shift.sha256: $(LAYOUT_OUTPUTS) FORCE
	$(call content_stamp,$@,$(SHIFT_VIEW_INPUTS),$(TOOL_VERSIONS))

$(SHIFT_VIEWS): export FLOW_IN  = $(PNR_DIR)/5_route/route.odb
$(SHIFT_VIEWS): export FLOW_SDC = constraints/cob_slice.shift.sdc

# Timing models, one run a corner
TIMING_VIEW_INPUTS = $(FLOW_COMMON) flow/views.tcl $(PNR_DIR)/5_route/route.odb \
                     $(VIEWS_DIR)/cob_slice.spef $(VIEWS_WORK)/cob_slice.model.sdc

$(VIEWS_DIR)/cob_slice_%.lib: $(VIEWS_WORK)/%.sha256
	FLOW_CORNER=$* FLOW_OUT=$(VIEWS_DIR) $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/$*.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/$*.log; exit 1)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(corner).sha256): $(VIEWS_WORK)/%.sha256: $(LAYOUT_OUTPUTS) FORCE
	$(call content_stamp,$@,$(TIMING_VIEW_INPUTS),$* $(TOOL_VERSIONS))

$(TIMING_VIEWS): export FLOW_IN  = $(PNR_DIR)/5_route/route.odb
$(TIMING_VIEWS): export FLOW_SDC = $(VIEWS_WORK)/cob_slice.model.sdc

# ============================================================================
#  Copied into the package
# ============================================================================

# Layout with the kit's cells merged in
$(VIEWS_DIR)/cob_slice.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# West pin order and the outline's supply bumps
$(FLOW_COPIES): $(VIEWS_DIR)/%: flow/%
	@mkdir -p $(@D)
	cp $< $@

# Committed constraints of each mode, beside the file that they source
$(SDC_COPIES): $(VIEWS_DIR)/%: %
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
#  Manifest
# ============================================================================

# Files that the package no longer holds are removed first, so that the
# folder and its manifest agree. The commit is marked dirty when tracked
# files differ from it.
$(MANIFEST): $(PACKAGE) FORCE
	find $(VIEWS_DIR) -type f $(foreach file,$(PACKAGE),! -path '$(file)') -delete
	{ echo "# cob_slice hand-off package of the $(OUTLINE) outline"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo -dirty)"; \
	  echo "# bytes, sha256, file"; \
	  cd $(VIEWS_DIR) && for file in $(patsubst $(VIEWS_DIR)/%,%,$(PACKAGE)); do \
	      printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
	  done; } > $@.new
	mv $@.new $@

# ============================================================================
#  Model arcs
# ============================================================================

# The clock-to-output of one report bit and the setup of one order bit, in
# the block on its routed database and in each model, one run a corner and
# part. The figures stand in the integration notes.
ARCS_DIR     = $(VIEWS_WORK)/arcs
ARCS_CORNERS = slow fast
ARCS_PARTS   = block model

.PHONY: model-arcs

model-arcs: $(TIMING_VIEWS) $(LAYOUT_OUTPUTS) flow/model_arcs.tcl
	@mkdir -p $(ARCS_DIR)
	rm -f $(ARCS_DIR)/*.txt
	for corner in $(ARCS_CORNERS); do \
	    for part in $(ARCS_PARTS); do \
	        FLOW_IN=$(PNR_DIR)/5_route/route.odb FLOW_SDC=$(VIEWS_WORK)/cob_slice.model.sdc FLOW_VIEWS=$(VIEWS_DIR) \
	        FLOW_CORNER=$$corner FLOW_PART=$$part FLOW_PERIOD=851 FLOW_LOAD=10 \
	        FLOW_OUTPUT=$(ARCS_DIR)/$$corner.$$part.txt $(PNR_RUN) flow/model_arcs.tcl \
	            > $(ARCS_DIR)/$$corner.$$part.log 2>&1 || { tail -20 $(ARCS_DIR)/$$corner.$$part.log; exit 1; }; \
	        test -s $(ARCS_DIR)/$$corner.$$part.txt || { echo "no figures from $$corner $$part"; exit 1; }; \
	    done; \
	done
	cat $(addprefix $(ARCS_DIR)/,$(foreach corner,$(ARCS_CORNERS),$(foreach part,$(ARCS_PARTS),$(corner).$(part).txt)))

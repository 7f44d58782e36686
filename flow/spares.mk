# ============================================================================
#  spares.mk  Spare cell island sites and their check
# ============================================================================

BUILD       ?= build
PYTHON      ?= python3
OUTLINE     ?= base
PNR_DIR     ?= $(BUILD)/pnr/$(OUTLINE)
SPARE_TABLE := flow/cob_slice.spares

.PHONY: spare-sites check-spares

# Island sites, chosen once from the base floorplan into the committed
# table, which both outlines place
spare-sites: $(BUILD)/pnr/base/1_floorplan/floorplan.odb
	$(PYTHON) scripts/write_spares.py --def $(BUILD)/pnr/base/1_floorplan/floorplan.def \
	    --settings flow/settings.tcl --out $(SPARE_TABLE)

# Every island of the table in the routed layout, with its cells and their
# connections
check-spares: $(PNR_DIR)/final.gds
	$(PYTHON) scripts/check_spares.py --def $(PNR_DIR)/final.def --table $(SPARE_TABLE) \
	    --settings flow/settings.tcl

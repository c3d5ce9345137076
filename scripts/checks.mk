# =============================================================================
# checks.mk
# Floorplan and scan checks of the placed levels
# =============================================================================

FLOORPLAN_CHECK   := scripts/check_floorplan.py
FLOORPLAN_TESTS   := scripts/test_check_floorplan.py

# The placed database that each level is held to. Stitched databases are
# also held to complete chains.
TILE_CHECK_STAGE  ?= stitch
TOP_CHECK_STAGE   ?= stitch
FLOORPLAN_OPTIONS ?=

.PHONY: check-tile-floorplan check-tile-final check-top-floorplan check-floorplan-cases

# floorplan_check LEVEL,STAGE: the checker on a level's placed DEF
floorplan_check = $(PYTHON) $(FLOORPLAN_CHECK) --level $(1) --stage place \
                      --def $(BUILD)/$(1)/$(2).def \
                      --lef $(TECH_LEF) $(SC_LEF) $($(1).MACRO_LEF) \
                      --flow-dir flow \
                      $(if $(filter place,$(2)),,--stitched) $(FLOORPLAN_OPTIONS)

check-tile-floorplan: $(BUILD)/tile/$(TILE_CHECK_STAGE).odb
	$(call floorplan_check,tile,$(TILE_CHECK_STAGE))

# The routed tile against the final utilization window of 57 to 62%
check-tile-final: $(BUILD)/tile/final.odb
	$(PYTHON) $(FLOORPLAN_CHECK) --level tile --stage final \
	    --def $(BUILD)/tile/final.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(tile.MACRO_LEF) \
	    --flow-dir flow --stitched $(FLOORPLAN_OPTIONS)

check-top-floorplan: $(BUILD)/top/$(TOP_CHECK_STAGE).odb
	$(call floorplan_check,top,$(TOP_CHECK_STAGE))

check-floorplan-cases:
	$(PYTHON) -m pytest -q $(FLOORPLAN_TESTS) -k 'not built'

# ============================================================================
# ci.mk : database and DEF steps of the landing checks
# ============================================================================

CI_DIR ?= $(PROJECT_DIR)/$(BUILD)/ci

.PHONY: ci-def-slice check-floorplan-slice-gp

# The sign-off command reads a DEF, which the layout tool writes from its own database
ci-def-slice:
	@mkdir -p $(CI_DIR)
	echo "read_db $(SLICE_RESULTS)/3_3_place_gp.odb; write_def $(CI_DIR)/rxs_slice_gp.def" > $(CI_DIR)/write_def.tcl
	cd $(CI_DIR) && $(LAYOUT_EXE) -exit -no_init write_def.tcl > write_def.log 2>&1 || { tail -20 write_def.log; exit 1; }
	test -s $(CI_DIR)/rxs_slice_gp.def

check-floorplan-slice-gp:
	cd $(SLICE_WORK) && FLOORPLAN_CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb FLOORPLAN_CHECK_CONFIG="$(SLICE_CONFIG_LIST)" \
	  $(LAYOUT_EXE) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

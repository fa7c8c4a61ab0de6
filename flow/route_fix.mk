# =============================================================================
# route_fix.mk : routing faults of the repair round routed again
# =============================================================================

# The repair round writes 6_1_fill.odb, and this stage routes again each net
# of its last DRC report (flow/scripts/pep_route_fix.tcl) and writes
# 6_1_fill.odb anew, from which the flow's final report and GDS follow. The
# round's own result is kept as eco_fill.odb, the stage's input, so that the
# stage can be redone alone.
ROUTE_FIX_SCRIPT = $(PROJECT_DIR)/flow/scripts/pep_route_fix.tcl

$(CHIP_DIR)/objects/eco_fill.odb: $(CHIP_DIR)/eco.done
	cp $(CHIP_DIR)/results/6_1_fill.odb $@

$(CHIP_DIR)/route_fix.sha: $(CHIP_DIR)/eco.done always
	$(call content_hash,$(CHIP_DIR)/eco.sha $(ROUTE_FIX_SCRIPT) $(PROJECT_DIR)/flow/route_fix.mk)

$(CHIP_DIR)/route_fix.done: $(CHIP_DIR)/route_fix.sha $(CHIP_DIR)/objects/eco_fill.odb
	$(call snapshot,pep_chip,route_fix)
	rm -f $(CHIP_DIR)/results/6_1_fill.odb
	$(call orfs,pep_chip,route_fix) run RUN_SCRIPT=$(call snapshot_dir,pep_chip,route_fix)/pep_route_fix.tcl \
	  RUN_LOG_NAME_STEM=route_fix FIX_INPUT=$(CHIP_DIR)/objects/eco_fill.odb \
	  FIX_DRC_REPORT=$(CHIP_DIR)/reports/fix_route_drc.rpt FIX_OUTPUT=$(CHIP_DIR)/results/6_1_fill.odb
	test -s $(CHIP_DIR)/results/6_1_fill.odb
	touch $@

# The final report and GDS follow this stage.
$(CHIP_DIR)/final.done: $(CHIP_DIR)/route_fix.done

.PHONY: chip-route-fix
chip-route-fix: $(CHIP_DIR)/route_fix.done

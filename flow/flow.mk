# =============================================================================
# flow.mk : ORFS stages of both levels, redone by content hash
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   := $(PROJECT_DIR)/build
NUM_CORES   := 8

BEAM_DIR := $(BUILD_DIR)/pep_beam
CHIP_DIR := $(BUILD_DIR)/pep_chip

# -----------------------------------------------------------------------------
# Script snapshots
# -----------------------------------------------------------------------------

# OpenROAD reads a script line by line as it runs it, so an edit saved while
# a stage runs would reach that stage halfway. Each stage rule therefore
# first copies the hook scripts into build/LEVEL/scripts/STAGE, and its
# sessions read only that copy (PEP_SCRIPTS, RUN_SCRIPT). The content hashes
# below stay over the committed files.
HOOK_SCRIPTS = $(wildcard $(PROJECT_DIR)/flow/scripts/*.tcl)
snapshot_dir = $(BUILD_DIR)/$(1)/scripts/$(2)
snapshot     = @echo "Scripts of this stage: $(call snapshot_dir,$(1),$(2))" && \
               rm -rf $(call snapshot_dir,$(1),$(2)) && mkdir -p $(call snapshot_dir,$(1),$(2)) && \
               cp $(HOOK_SCRIPTS) $(3) $(call snapshot_dir,$(1),$(2))/

# ORFS for one level and stage, with its results, logs and reports under
# build/LEVEL
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  PROJECT_DIR=$(PROJECT_DIR) \
  PEP_SCRIPTS=$(call snapshot_dir,$(1),$(2)) \
  NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  RESULTS_DIR=$(BUILD_DIR)/$(1)/results \
  LOG_DIR=$(BUILD_DIR)/$(1)/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not when a file is only
# touched. The .sha file is rewritten only when its content differs.
define content_hash
	@mkdir -p $(dir $@)
	@cat $(sort $(1)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: always
always:

# Each level reads every RTL file and keeps the modules under its top.
RTL_FILES    = $(wildcard $(PROJECT_DIR)/rtl/*.v)
BEAM_SCRIPTS = $(wildcard $(PROJECT_DIR)/flow/scripts/pep_beam_*.tcl) \
               $(wildcard $(PROJECT_DIR)/flow/scripts/pep_scan_*.tcl) \
               $(PROJECT_DIR)/flow/scripts/pep_place_repair.tcl \
               $(PROJECT_DIR)/flow/scripts/pep_rows.tcl \
               $(PROJECT_DIR)/flow/scripts/pep_tracks.tcl \
               $(PROJECT_DIR)/flow/scripts/pep_fastroute.tcl \
               $(wildcard $(PROJECT_DIR)/flow/scripts/pep_spares.tcl)
CHIP_SCRIPTS = $(wildcard $(PROJECT_DIR)/flow/scripts/pep_chip_*.tcl) \
               $(wildcard $(PROJECT_DIR)/flow/scripts/pep_scan_*.tcl) \
               $(PROJECT_DIR)/flow/scripts/pep_place_repair.tcl \
               $(PROJECT_DIR)/flow/scripts/pep_rows.tcl \
               $(PROJECT_DIR)/flow/scripts/pep_tracks.tcl \
               $(PROJECT_DIR)/flow/scripts/pep_fastroute.tcl \
               $(wildcard $(PROJECT_DIR)/flow/scripts/pep_spares.tcl)
ECO_SCRIPT    = $(PROJECT_DIR)/flow/scripts/pep_eco.tcl
REPAIR_LIB    = $(PROJECT_DIR)/flow/scripts/pep_repair_lib.tcl
CLOCK_LIB     = $(PROJECT_DIR)/flow/scripts/pep_clock_lib.tcl
ROUTE_SCRIPTS = $(PROJECT_DIR)/flow/scripts/pep_cts.tcl \
                $(PROJECT_DIR)/flow/scripts/pep_grt.tcl \
                $(CLOCK_LIB)
BEAM_VIEWS   = $(BEAM_DIR)/results/pep_beam.lef \
               $(BEAM_DIR)/results/pep_beam_slow.lib \
               $(BEAM_DIR)/results/pep_beam_fast.lib \
               $(BEAM_DIR)/results/pep_beam_typ.lib

$(BEAM_DIR)/synth.sha: always
	$(call content_hash,$(RTL_FILES) $(PROJECT_DIR)/flow/pep_beam.sdc $(PROJECT_DIR)/flow/pep_beam/config.mk)

# The block's synthesis reads every RTL file, so its placement hashes the
# netlist and settings rather than the sources: a change outside the block
# redoes only its synthesis.
$(BEAM_DIR)/place.sha: $(BEAM_DIR)/synth.done always
	$(call content_hash,$(BEAM_DIR)/results/1_2_yosys.v $(PROJECT_DIR)/flow/pep_beam.sdc $(PROJECT_DIR)/flow/pep_beam/config.mk $(BEAM_SCRIPTS))

# The top reads the routed block's views. CI, which stops at placement, sets
# BEAM_VIEW_STAGE = 3_place to build the top against the placed block.
BEAM_VIEW_STAGE ?= 6_final
BEAM_VIEW_DONE   = $(if $(filter 3_place,$(BEAM_VIEW_STAGE)),$(BEAM_DIR)/place.done,$(BEAM_DIR)/final.done)

$(BEAM_DIR)/abstract.sha: $(BEAM_VIEW_DONE) always
	@echo $(BEAM_VIEW_STAGE) > $(BEAM_DIR)/abstract.stage
	$(call content_hash,$(BEAM_DIR)/place.sha $(BEAM_DIR)/abstract.stage $(wildcard $(BEAM_DIR)/final.sha) $(PROJECT_DIR)/flow/scripts/pep_abstract.tcl $(CLOCK_LIB))

$(CHIP_DIR)/synth.sha: $(BEAM_DIR)/abstract.done always
	$(call content_hash,$(RTL_FILES) $(BEAM_VIEWS) $(wildcard $(PROJECT_DIR)/flow/pep_chip_*.sdc) $(PROJECT_DIR)/flow/pep_chip/config.mk)

$(CHIP_DIR)/place.sha: $(CHIP_DIR)/synth.done always
	$(call content_hash,$(CHIP_DIR)/synth.sha $(CHIP_DIR)/results/1_2_yosys.v $(BEAM_DIR)/reports/synth_stat.txt $(CHIP_SCRIPTS))

# -----------------------------------------------------------------------------
# pep_beam
# -----------------------------------------------------------------------------

$(BEAM_DIR)/synth.done: $(BEAM_DIR)/synth.sha
	$(call snapshot,pep_beam,synth)
	$(call orfs,pep_beam,synth) clean_synth
	$(call orfs,pep_beam,synth) synth
	touch $@

$(BEAM_DIR)/place.done: $(BEAM_DIR)/place.sha
	$(call snapshot,pep_beam,place)
	$(call orfs,pep_beam,place) do-floorplan do-place
	cp $(BEAM_DIR)/results/3_place.odb $(BEAM_DIR)/placed.odb
	touch $@

# One session per corner, so that each view carries its own corner's delays.
ABSTRACT_SCRIPT = $(call snapshot_dir,pep_beam,abstract)/pep_abstract.tcl

$(BEAM_DIR)/abstract.done: $(BEAM_DIR)/abstract.sha
	$(call snapshot,pep_beam,abstract)
	$(call orfs,pep_beam,abstract) run RUN_SCRIPT=$(ABSTRACT_SCRIPT) ABSTRACT_STAGE=$(BEAM_VIEW_STAGE) ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow
	$(call orfs,pep_beam,abstract) run RUN_SCRIPT=$(ABSTRACT_SCRIPT) ABSTRACT_STAGE=$(BEAM_VIEW_STAGE) ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast
	$(call orfs,pep_beam,abstract) run RUN_SCRIPT=$(ABSTRACT_SCRIPT) ABSTRACT_STAGE=$(BEAM_VIEW_STAGE) ABSTRACT_CORNER=typ RUN_LOG_NAME_STEM=abstract_typ
	touch $@

# Clock tree, routing, fill and GDS of the block, from its placement
$(BEAM_DIR)/final.sha: $(BEAM_DIR)/place.done always
	$(call content_hash,$(BEAM_DIR)/place.sha $(ROUTE_SCRIPTS))

$(BEAM_DIR)/final.done: $(BEAM_DIR)/final.sha
	$(call snapshot,pep_beam,final)
	$(call orfs,pep_beam,final) do-cts do-grt do-route do-finish do-gds
	touch $@

BEAM_CHECK_DB ?= $(BEAM_DIR)/placed.odb

.PHONY: beam-synth beam-place beam-abstract beam-final beam-check
beam-synth:    $(BEAM_DIR)/synth.done
beam-final:    $(BEAM_DIR)/final.done
beam-place:    $(BEAM_DIR)/place.done
beam-abstract: $(BEAM_DIR)/abstract.done

beam-check: beam-place
	$(call snapshot,pep_beam,check,$(PROJECT_DIR)/scripts/check_floorplan.tcl)
	$(call orfs,pep_beam,check) run RUN_SCRIPT=$(call snapshot_dir,pep_beam,check)/check_floorplan.tcl CHECK_DB=$(BEAM_CHECK_DB) RUN_LOG_NAME_STEM=check_floorplan

# -----------------------------------------------------------------------------
# pep_chip
# -----------------------------------------------------------------------------

$(CHIP_DIR)/synth.done: $(CHIP_DIR)/synth.sha
	$(call snapshot,pep_chip,synth)
	$(call orfs,pep_chip,synth) clean_synth
	$(call orfs,pep_chip,synth) synth
	touch $@

$(CHIP_DIR)/place.done: $(CHIP_DIR)/place.sha
	$(call snapshot,pep_chip,place)
	$(call orfs,pep_chip,place) do-floorplan do-place
	cp $(CHIP_DIR)/results/3_place.odb $(CHIP_DIR)/placed.odb
	touch $@

# Clock tree, global route, detailed route and finishing, each saved so that
# a changed stage restarts from the one before it.
# After the tree, a session repairs hold and removal in shift mode on
# placement estimates (flow/scripts/pep_shift_hold.tcl): 4_1_cts.odb in,
# 4_cts.odb out, which global routing reads.
SHIFT_HOLD_SCRIPTS = $(PROJECT_DIR)/flow/scripts/pep_shift_hold.tcl $(REPAIR_LIB)

$(CHIP_DIR)/cts.sha: $(CHIP_DIR)/place.done always
	$(call content_hash,$(CHIP_DIR)/place.sha $(PROJECT_DIR)/flow/scripts/pep_cts_top.tcl $(PROJECT_DIR)/flow/scripts/pep_cts.tcl $(CLOCK_LIB) $(SHIFT_HOLD_SCRIPTS) $(PROJECT_DIR)/flow/pep_chip_shift.sdc)

$(CHIP_DIR)/cts.done: $(CHIP_DIR)/cts.sha
	$(call snapshot,pep_chip,cts)
	$(call orfs,pep_chip,cts) do-cts
	rm -f $(CHIP_DIR)/results/4_cts.odb
	$(call orfs,pep_chip,cts) run RUN_SCRIPT=$(call snapshot_dir,pep_chip,cts)/pep_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  ECO_INPUT=$(CHIP_DIR)/results/4_1_cts.odb ECO_OUTPUT=$(CHIP_DIR)/results/4_cts.odb
	test -s $(CHIP_DIR)/results/4_cts.odb
	touch $@

$(CHIP_DIR)/grt.sha: $(CHIP_DIR)/cts.done always
	$(call content_hash,$(CHIP_DIR)/cts.sha $(PROJECT_DIR)/flow/scripts/pep_grt.tcl $(PROJECT_DIR)/flow/scripts/pep_supply_pins.tcl)

# The chip repairs on global-route wires in its own hook (pep_grt.tcl).
$(CHIP_DIR)/grt.done: $(CHIP_DIR)/grt.sha
	$(call snapshot,pep_chip,grt)
	$(call orfs,pep_chip,grt) do-grt SKIP_INCREMENTAL_REPAIR=1
	touch $@

$(CHIP_DIR)/route.sha: $(CHIP_DIR)/grt.done always
	$(call content_hash,$(CHIP_DIR)/grt.sha)

$(CHIP_DIR)/route.done: $(CHIP_DIR)/route.sha
	$(call snapshot,pep_chip,route)
	$(call orfs,pep_chip,route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repair round on the routed database (flow/scripts/pep_eco.tcl): parasitics
# extracted from the routed wires, the blocks' clock pins brought onto their
# targets, clock-pin slew at the typical corner with its nets routed and
# extracted again, hold in shift, then slew, fanout and timing in func with
# the changed nets routed again. Its routing moves other wires, so a
# closure session repeats shift and func on that result's own extraction,
# and a last session resizes cells on setup paths on the closure's own
# extraction. It writes 6_1_fill.odb, from which the flow's final report and
# GDS follow. The stage's steps live here, so this file is among its inputs.
CHIP_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                $(BEAM_DIR)/results/pep_beam_typ.lib

eco_step = $(call orfs,pep_chip,eco) run RUN_SCRIPT=$(call snapshot_dir,pep_chip,eco)/pep_eco.tcl RUN_LOG_NAME_STEM=eco_$(1) ECO_STEP=$(2) \
  ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_SPEF=$(CHIP_DIR)/objects/$(5).spef $(6)

ECO_OBJECTS = eco_route.spef* eco_tree.spef* eco_closure.spef* eco_final.spef* eco_clock.odb eco_clock_slew.odb \
              eco_shift.odb eco_func.odb eco_closure_shift.odb eco_closure.odb

$(CHIP_DIR)/eco.sha: $(CHIP_DIR)/route.done always
	$(call content_hash,$(CHIP_DIR)/route.sha $(ECO_SCRIPT) $(REPAIR_LIB) $(CLOCK_LIB) $(wildcard $(PROJECT_DIR)/flow/pep_chip_*.sdc) $(PROJECT_DIR)/flow/flow.mk)

$(CHIP_DIR)/eco.done: $(CHIP_DIR)/eco.sha
	$(call snapshot,pep_chip,eco)
	rm -f $(addprefix $(CHIP_DIR)/objects/,$(ECO_OBJECTS)) $(CHIP_DIR)/results/6_1_fill.odb
	$(call eco_step,extract,extract,$(CHIP_DIR)/results/5_route.odb,,eco_route)
	test -s $(CHIP_DIR)/objects/eco_route.spef.typ
	$(call eco_step,clock,clock,$(CHIP_DIR)/results/5_route.odb,$(CHIP_DIR)/objects/eco_clock.odb,eco_route)
	test -s $(CHIP_DIR)/objects/eco_clock.odb
	$(call eco_step,clock_slew,clock_slew,$(CHIP_DIR)/objects/eco_clock.odb,$(CHIP_DIR)/objects/eco_clock_slew.odb,eco_route,CORNERS=typ TYP_LIB_FILES="$(CHIP_TYP_LIBS)")
	test -s $(CHIP_DIR)/objects/eco_clock_slew.odb
	$(call eco_step,extract_tree,extract,$(CHIP_DIR)/objects/eco_clock_slew.odb,,eco_tree)
	test -s $(CHIP_DIR)/objects/eco_tree.spef.typ
	$(call eco_step,shift,shift,$(CHIP_DIR)/objects/eco_clock_slew.odb,$(CHIP_DIR)/objects/eco_shift.odb,eco_tree)
	test -s $(CHIP_DIR)/objects/eco_shift.odb
	$(call eco_step,func,func,$(CHIP_DIR)/objects/eco_shift.odb,$(CHIP_DIR)/objects/eco_func.odb,eco_tree)
	test -s $(CHIP_DIR)/objects/eco_func.odb
	$(call eco_step,extract_closure,extract,$(CHIP_DIR)/objects/eco_func.odb,,eco_closure)
	test -s $(CHIP_DIR)/objects/eco_closure.spef.typ
	$(call eco_step,closure_shift,shift,$(CHIP_DIR)/objects/eco_func.odb,$(CHIP_DIR)/objects/eco_closure_shift.odb,eco_closure)
	test -s $(CHIP_DIR)/objects/eco_closure_shift.odb
	$(call eco_step,closure,closure,$(CHIP_DIR)/objects/eco_closure_shift.odb,$(CHIP_DIR)/objects/eco_closure.odb,eco_closure)
	test -s $(CHIP_DIR)/objects/eco_closure.odb
	$(call eco_step,extract_final,extract,$(CHIP_DIR)/objects/eco_closure.odb,,eco_final)
	test -s $(CHIP_DIR)/objects/eco_final.spef.typ
	$(call eco_step,fix,fix,$(CHIP_DIR)/objects/eco_closure.odb,$(CHIP_DIR)/results/6_1_fill.odb,eco_final)
	test -s $(CHIP_DIR)/results/6_1_fill.odb
	cp $(CHIP_DIR)/results/5_route.sdc $(CHIP_DIR)/results/6_1_fill.sdc
	touch $@

$(CHIP_DIR)/final.sha: $(CHIP_DIR)/eco.done always
	$(call content_hash,$(CHIP_DIR)/eco.sha)

$(CHIP_DIR)/final.done: $(CHIP_DIR)/final.sha
	$(call snapshot,pep_chip,final)
	$(call orfs,pep_chip,final) do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: chip-cts chip-grt chip-route chip-eco chip-final
chip-cts:   $(CHIP_DIR)/cts.done
chip-grt:   $(CHIP_DIR)/grt.done
chip-route: $(CHIP_DIR)/route.done
chip-eco:   $(CHIP_DIR)/eco.done
chip-final: $(CHIP_DIR)/final.done

CHIP_CHECK_DB ?= $(CHIP_DIR)/placed.odb

.PHONY: chip-synth chip-place chip-check
chip-synth: $(CHIP_DIR)/synth.done
chip-place: $(CHIP_DIR)/place.done

chip-check: chip-place
	$(call snapshot,pep_chip,check,$(PROJECT_DIR)/scripts/check_floorplan.tcl)
	$(call orfs,pep_chip,check) run RUN_SCRIPT=$(call snapshot_dir,pep_chip,check)/check_floorplan.tcl CHECK_DB=$(CHIP_CHECK_DB) RUN_LOG_NAME_STEM=check_floorplan

# -----------------------------------------------------------------------------
# Placed netlists
# -----------------------------------------------------------------------------

# OpenROAD exits 0 on a script read from its input, so the netlist is checked.
$(BEAM_DIR)/placed.v $(CHIP_DIR)/placed.v: %/placed.v: %/place.done
	rm -f $@
	echo "read_db $*/placed.odb; write_verilog $@" | openroad -no_init -exit > $*/placed_netlist.log 2>&1
	test -s $@

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: flow-ci
flow-ci: beam-place beam-check

# The floorplan check must fail on a placed block with one bank turned MX.
BEAM_BAD_DB = $(BEAM_DIR)/bank_turned.odb

.PHONY: beam-check-fault
beam-check-fault: beam-place
	GOOD_DB=$(BEAM_DIR)/placed.odb BAD_DB=$(BEAM_BAD_DB) \
	    openroad -no_init -exit $(PROJECT_DIR)/tests/cases/bank_turned.tcl
	if $(MAKE) --no-print-directory beam-check BEAM_CHECK_DB=$(BEAM_BAD_DB) ; then \
	    echo "check_floorplan passed a turned bank" ; exit 1 ; \
	else \
	    echo "check_floorplan rejected the turned bank, as it must" ; \
	fi

# The floorplan check must fail on a placed block that lost its western
# spare clusters and one spare gate's dont_touch.
BEAM_SPARES_DB = $(BEAM_DIR)/spares_removed.odb

.PHONY: beam-check-spares-fault
beam-check-spares-fault: beam-place
	GOOD_DB=$(BEAM_DIR)/placed.odb BAD_DB=$(BEAM_SPARES_DB) \
	    openroad -no_init -exit $(PROJECT_DIR)/tests/cases/spares_removed.tcl
	if $(MAKE) --no-print-directory beam-check BEAM_CHECK_DB=$(BEAM_SPARES_DB) > $(BEAM_DIR)/check_spares.log 2>&1 ; then \
	    cat $(BEAM_DIR)/check_spares.log ; echo "check_floorplan passed a block without its spares" ; exit 1 ; \
	fi
	for item in spare_clusters spare_cells spare_reach ; do \
	    grep -q "^FAIL $$item " $(BEAM_DIR)/check_spares.log || { echo "$$item did not fail" ; exit 1 ; } ; \
	done
	echo "check_floorplan rejected the missing spares, as it must"

# The floorplan check must fail on a placed chip with chain 1 cut at its head
# and a falling-edge flop moved to the tail of chain 0.
CHIP_BAD_DB      = $(CHIP_DIR)/scan_broken.odb
CHIP_BAD_NETLIST = $(CHIP_DIR)/scan_broken.v

$(CHIP_BAD_DB): $(CHIP_DIR)/place.done $(PROJECT_DIR)/tests/cases/scan_broken.tcl
	GOOD_DB=$(CHIP_DIR)/placed.odb BAD_DB=$@ BAD_NETLIST=$(CHIP_BAD_NETLIST) \
	    openroad -no_init -exit $(PROJECT_DIR)/tests/cases/scan_broken.tcl

$(CHIP_BAD_NETLIST): $(CHIP_BAD_DB) ;

.PHONY: chip-check-fault
chip-check-fault: $(CHIP_BAD_DB)
	if $(MAKE) --no-print-directory chip-check CHIP_CHECK_DB=$(CHIP_BAD_DB) > $(CHIP_DIR)/check_broken.log 2>&1 ; then \
	    echo "check_floorplan passed broken scan chains" ; exit 1 ; \
	fi
	grep "^FAIL" $(CHIP_DIR)/check_broken.log
	for item in scan_chains scan_stitched scan_balance scan_edge_order ; do \
	    grep -q "^FAIL $$item " $(CHIP_DIR)/check_broken.log || { echo "$$item did not fail" ; exit 1 ; } ; \
	done
	echo "check_floorplan rejected the broken chains, as it must"

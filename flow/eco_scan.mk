# =============================================================================
# eco_scan.mk : floorplan, scan and spare checks of the changed chip
# =============================================================================

# Release 1.3 only. Release 1.4 has CONTROL[4] in rtl/, so the Makefile no
# longer includes this file; it runs at commit ba9af3f, as the README says.

# The changed chip keeps release 1.2's synthesis, spare plan and pep_beam,
# so the checks read those from build/pep_chip and build/pep_beam, and the
# database, netlist and chain file from the ECO stage.
ECO_SPARES_USED  := eco/spares.txt
ECO_FINAL_DB     ?= $(ECO_CHIP_DIR)/results/6_final.odb
ECO_NETLIST      ?= $(ECO_CHIP_DIR)/results/6_final.v
ECO_SCAN_CHAINS  ?= $(ECO_CHIP_DIR)/results/scan_chains.txt
ECO_BEAM_NETLIST ?= $(BEAM_DIR)/results/6_final.v

$(ECO_CHIP_DIR)/results/6_final.odb $(ECO_CHIP_DIR)/results/6_final.v $(ECO_CHIP_DIR)/results/scan_chains.txt: $(ECO_CHIP_DIR)/chip.done ;

# -----------------------------------------------------------------------------
# Floorplan, spare and scan check
# -----------------------------------------------------------------------------
.PHONY: eco-chip-check eco-chip-check-fault

ECO_CHECK_SCRIPTS = $(call snapshot_dir,pep_chip_eco,check)

eco_check = $(call orfs,pep_chip,check) run PEP_SCRIPTS=$(ECO_CHECK_SCRIPTS) \
  RUN_SCRIPT=$(ECO_CHECK_SCRIPTS)/check_floorplan.tcl LOG_DIR=$(ECO_CHIP_DIR)/logs \
  CHECK_DB=$(abspath $(ECO_FINAL_DB)) PEP_SPARES_USED=$(1) PEP_SCAN_CHAINS=$(abspath $(ECO_SCAN_CHAINS)) \
  RUN_LOG_NAME_STEM=$(2)

eco-chip-check: $(ECO_FINAL_DB) $(ECO_SCAN_CHAINS)
	$(call snapshot,pep_chip_eco,check,$(PROJECT_DIR)/scripts/check_floorplan.tcl)
	$(call eco_check,$(PROJECT_DIR)/$(ECO_SPARES_USED),check_floorplan)

# The check must reject the changed chip when the list leaves out a cell
# in use: its first flop, which also upsets the scan counts, and its first
# gate.
ECO_FAULT_DIR = $(ECO_CHIP_DIR)/check_fault

eco-chip-check-fault: $(ECO_FINAL_DB) $(ECO_SCAN_CHAINS)
	$(call snapshot,pep_chip_eco,check,$(PROJECT_DIR)/scripts/check_floorplan.tcl)
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	flop=$$(awk '!/^#/ && $$1 ~ /_flop_/ { print $$1 ; exit }' $(ECO_SPARES_USED)) ; \
	gate=$$(awk '!/^#/ && NF && $$1 !~ /_flop_/ { print $$1 ; exit }' $(ECO_SPARES_USED)) ; \
	[ -n "$$flop" ] && [ -n "$$gate" ] || { echo "no flop and gate in $(ECO_SPARES_USED)" ; exit 1 ; } ; \
	for cell in $$flop $$gate ; do \
	    list=$(ECO_FAULT_DIR)/without_$$cell.txt ; \
	    log=$(ECO_FAULT_DIR)/without_$$cell.log ; \
	    grep -v "^$$cell " $(ECO_SPARES_USED) > $$list ; \
	    if $(call eco_check,$$list,check_without_$$cell) > $$log 2>&1 ; then \
	        cat $$log ; echo "check_floorplan passed $$cell in use but not listed" ; exit 1 ; \
	    fi ; \
	    echo "without $$cell:" ; grep "^FAIL" $$log ; \
	    grep -q "^FAIL spare_cells .*$$cell/" $$log || { echo "$$cell was not reported" ; exit 1 ; } ; \
	done ; \
	for item in scan_enable scan_stitched ; do \
	    grep -q "^FAIL $$item " $(ECO_FAULT_DIR)/without_$$flop.log || { echo "$$item did not fail without $$flop" ; exit 1 ; } ; \
	done
	echo "check_floorplan rejected the unlisted spares, as it must"

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
.PHONY: eco-scan-shift eco-scan-shift-fault

eco_scan_shift = SCAN_CHIP_NETLIST=$(ECO_NETLIST) SCAN_BEAM_NETLIST=$(ECO_BEAM_NETLIST) \
                 SCAN_CHIP_CHAINS=$(1) SCAN_BEAM_CHAINS=$(SCAN_BEAM_CHAINS) \
                 SCAN_WORK_DIR=$(2) SCAN_JOBS=$(NUM_CORES) bash scripts/scan_shift.sh

eco-scan-shift: $(ECO_NETLIST) $(ECO_SCAN_CHAINS)
	$(call eco_scan_shift,$(ECO_SCAN_CHAINS),build/scan_shift_eco)

# With release 1.2's chain lengths the changed chip must fail on the chain
# that holds the spare flop, and only there.
eco-scan-shift-fault: $(ECO_NETLIST) $(ECO_SCAN_CHAINS)
	if $(call eco_scan_shift,$(SCAN_CHIP_CHAINS),build/scan_shift_eco_old) > build/scan_shift_eco_old.log 2>&1 ; then \
	    cat build/scan_shift_eco_old.log ; echo "scan shift passed the changed chip with release 1.2's chains" ; exit 1 ; \
	fi
	cat build/scan_shift_eco_old.log
	grown=0 ; \
	for chain in 0 1 ; do \
	    old=$$(awk -v chain=$$chain '$$1 == "chain" && $$2 == chain { print $$5 }' $(SCAN_CHIP_CHAINS)) ; \
	    new=$$(awk -v chain=$$chain '$$1 == "chain" && $$2 == chain { print $$5 }' $(ECO_SCAN_CHAINS)) ; \
	    if [ "$$old" != "$$new" ] ; then \
	        grown=1 ; \
	        grep -q "^SCAN chain $$chain: .*, [1-9][0-9]* wrong" build/scan_shift_eco_old.log || { echo "chain $$chain was not caught" ; exit 1 ; } ; \
	    else \
	        grep -q "^SCAN chain $$chain: .*, 0 wrong" build/scan_shift_eco_old.log || { echo "unchanged chain $$chain failed" ; exit 1 ; } ; \
	    fi ; \
	done ; \
	[ $$grown = 1 ] || { echo "no chain of $(ECO_SCAN_CHAINS) differs from release 1.2's" ; exit 1 ; }
	echo "scan shift rejected release 1.2's chain lengths on the changed chip, as it must"

# -----------------------------------------------------------------------------
# Spare cells in use and left near the register hub
# -----------------------------------------------------------------------------
.PHONY: eco-spare-list

# Its committed copy is doc/spare_cells.rst. pep_beam is release 1.2's.
ECO_SPARE_LIST := build/spare_cells_eco.rst

eco-spare-list: $(ECO_FINAL_DB)
	mkdir -p build/spare_list_eco
	SPARE_DB=$(ECO_FINAL_DB) SPARE_LIST=build/spare_list_eco/pep_chip.rst \
	PEP_SPARES_USED=$(ECO_SPARES_USED) SPARE_RELEASE=1.3 \
	    openroad -no_splash -no_init -exit scripts/spare_list.tcl
	SPARE_DB=$(SPARE_BEAM_DB) SPARE_LIST=build/spare_list_eco/pep_beam.rst \
	    openroad -no_splash -no_init -exit scripts/spare_list.tcl
	cat build/spare_list_eco/pep_chip.rst > $(ECO_SPARE_LIST)
	echo "" >> $(ECO_SPARE_LIST)
	cat build/spare_list_eco/pep_beam.rst >> $(ECO_SPARE_LIST)

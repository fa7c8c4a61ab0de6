# =============================================================================
# Makefile : Kuantan-PEP build, checks and sign-off
# =============================================================================

SHELL       := /bin/bash
NUM_CORES   ?= 8
SIGNOFF     ?= signoff
PYTHON      ?= python3

.PHONY: all cases model bench ci picture signoff clean

all: chip-place

# -----------------------------------------------------------------------------
# Reference model and bench inputs
# -----------------------------------------------------------------------------
cases:
	$(PYTHON) tests/cases/generate.py
	git diff --exit-code --stat -- tests/cases

# -----------------------------------------------------------------------------
# Protocol models (outside CI)
# -----------------------------------------------------------------------------
MODEL_DIR := build/model

model: $(MODEL_DIR)/merge_protocol.log $(MODEL_DIR)/histogram_rmw.log

# Merge deadlock is checked by the model's liveness property, so rumur's own
# detection is off there: a leaf that waits for its next marker is not stuck.
$(MODEL_DIR)/merge_protocol.log: MODEL_FLAGS = --deadlock-detection off
$(MODEL_DIR)/histogram_rmw.log:  MODEL_FLAGS =

$(MODEL_DIR)/%.log: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 4 $(MODEL_FLAGS) --output $(MODEL_DIR)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 300 $(MODEL_DIR)/$* > $@.run ; status=$$? ; cat $@.run ; \
	    grep -q 'No error found' $@.run && [ $$status -eq 0 ] && mv $@.run $@

# -----------------------------------------------------------------------------
# Benches and early checks through signoff
# -----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/pep_beam.toml --only lock,design,bench --out build/signoff/pep_beam.bench
	$(SIGNOFF) run signoff/pep_chip.toml --only lock,design,bench --out build/signoff/pep_chip.bench

include flow/flow.mk
include flow/route_fix.mk
include flow/release.mk
include flow/selftest.mk
include flow/mutants.mk
include flow/record_xcheck.mk

# -----------------------------------------------------------------------------
# Chip GDS with seal ring and fill, from the flow's GDS
# -----------------------------------------------------------------------------

# The seal ring lies in the pad ring's outer 66 um, outside the bond pads.
CHIP_SEAL_OFFSET := 66
CHIP_GDS         := $(CHIP_DIR)/results/pep_chip.gds

.PHONY: chip-gds
chip-gds: $(CHIP_GDS)

$(CHIP_GDS): $(CHIP_DIR)/results/6_final.gds scripts/chip_finish.sh scripts/chip_finish.py
	mkdir -p $(CHIP_DIR)/logs
	set -o pipefail ; \
	CHIP_GDS_IN=$< CHIP_GDS_OUT=$@ CHIP_TOP=pep_chip CHIP_WORK=$(CHIP_DIR)/objects/finish \
	SEAL_OFFSET=$(CHIP_SEAL_OFFSET) bash scripts/chip_finish.sh 2>&1 | tee $(CHIP_DIR)/logs/chip_finish.log

clean:
	rm -rf build/*

ci:
	bash scripts/ci.sh

# Every level from its RTL to GDS, the sign-off command on each and the
# project's own checks; hours, outside CI.
signoff:
	bash scripts/signoff.sh

# -----------------------------------------------------------------------------
# Layout picture for the README, from the routed chip
# -----------------------------------------------------------------------------
picture: build/pep_chip/results/6_final.odb
	PICTURE_DB=$< PICTURE_SVG=build/pep_chip/routed.svg PICTURE_WIDTH=800 \
	    openroad -no_init -exit scripts/layout_picture.tcl
	convert build/pep_chip/routed.svg -colors 16 doc/pep_chip_routed.png

# -----------------------------------------------------------------------------
# Four-state reset check (Icarus)
# -----------------------------------------------------------------------------
.PHONY: reset-xcheck reset-xcheck-fault

reset-xcheck:
	bash scripts/reset_xcheck.sh

# The check must reject a chip whose reset never asserts.
reset-xcheck-fault:
	if bash scripts/reset_xcheck.sh --bad ; then \
	    echo "reset check passed a chip that was never reset" ; exit 1 ; \
	else \
	    echo "reset check rejected the missing reset, as it must" ; \
	fi

# -----------------------------------------------------------------------------
# Utilization of both levels at the floorplan
# -----------------------------------------------------------------------------
.PHONY: utilization utilization-fault

CHECK_DIR    := build/checks
UTIL_CHIP_DB ?= build/pep_chip/results/2_1_floorplan.odb
UTIL_BEAM_DB ?= build/pep_beam/results/2_1_floorplan.odb

UTIL_CHIP_CELLS ?= build/pep_chip/results/1_synth.odb
UTIL_BEAM_CELLS ?= build/pep_beam/results/1_synth.odb

utilization:
	CHIP_DB=$(UTIL_CHIP_DB) BEAM_DB=$(UTIL_BEAM_DB) CHIP_CELL_DB=$(UTIL_CHIP_CELLS) BEAM_CELL_DB=$(UTIL_BEAM_CELLS) \
	    openroad -no_init -threads $(NUM_CORES) -exit scripts/utilization.tcl

# The check must reject a chip core that is half again as tall.
utilization-fault:
	mkdir -p $(CHECK_DIR)
	GOOD_DB=$(UTIL_CHIP_DB) BAD_DB=$(CHECK_DIR)/core_stretched.odb \
	    openroad -no_init -exit tests/cases/core_stretched.tcl
	if $(MAKE) --no-print-directory utilization UTIL_CHIP_DB=$(CHECK_DIR)/core_stretched.odb ; then \
	    echo "utilization check passed a stretched core" ; exit 1 ; \
	else \
	    echo "utilization check rejected the stretched core, as it must" ; \
	fi

# -----------------------------------------------------------------------------
# Clock skew and insertion delay after the clock tree
# -----------------------------------------------------------------------------
.PHONY: clock-report clock-report-fault

CLOCK_BEAM_DB   ?= build/pep_beam/results/6_final.odb
CLOCK_BEAM_SPEF ?= build/pep_beam/results/6_final.spef
CLOCK_LEVELS    ?= pep_beam pep_chip
CLOCK_CORNERS   ?= slow typ fast
BEAM_VIEW_DIR   ?= build/pep_beam/results

SDC_pep_beam_func  = flow/pep_beam.sdc
SDC_pep_beam_shift = flow/pep_beam_shift.sdc
SDC_pep_chip_func  = flow/pep_chip_func.sdc
SDC_pep_chip_shift = flow/pep_chip_shift.sdc

# One session for each level, mode and corner; every one runs, and any miss
# fails the target. The chip is read as flat timing reads it, in sta.
clock-report:
	@status=0 ; \
	for level in $(CLOCK_LEVELS) ; do \
	  for mode in func shift ; do \
	    for corner in $(CLOCK_CORNERS) ; do \
	      sdc=$$(case $$level-$$mode in \
	        pep_beam-func) echo $(SDC_pep_beam_func) ;; pep_beam-shift) echo $(SDC_pep_beam_shift) ;; \
	        pep_chip-func) echo $(SDC_pep_chip_func) ;; pep_chip-shift) echo $(SDC_pep_chip_shift) ;; esac) ; \
	      case $$corner in \
	        slow) chip_spef=$(FLAT_CHIP_SPEF_slow) ; beam_spef=$(FLAT_BEAM_SPEF_slow) ;; \
	        typ)  chip_spef=$(FLAT_CHIP_SPEF_typ) ; beam_spef=$(FLAT_BEAM_SPEF_typ) ;; \
	        fast) chip_spef=$(FLAT_CHIP_SPEF_fast) ; beam_spef=$(FLAT_BEAM_SPEF_fast) ;; \
	      esac ; \
	      echo "=== clock report $$level $$mode $$corner" ; \
	      case $$level in \
	        pep_beam) timer=openroad ;; \
	        *)        timer=sta ;; \
	      esac ; \
	      LEVEL=$$level MODE=$$mode CORNER=$$corner SDC=$$sdc \
	      DB=$(CLOCK_BEAM_DB) SPEF=$(CLOCK_BEAM_SPEF) \
	      CHIP_NETLIST=$(FLAT_CHIP_NETLIST) BEAM_NETLIST=$(FLAT_BEAM_NETLIST) \
	      CHIP_SPEF=$$chip_spef BEAM_SPEF=$$beam_spef \
	          $$timer -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl || status=1 ; \
	    done ; \
	  done ; \
	done ; \
	exit $$status

# The report must reject a beam in which one register's clock takes a detour
# through delay cells. Its parasitics are estimated, since the SPEF no longer
# matches the nets.
clock-report-fault:
	mkdir -p $(CHECK_DIR)
	GOOD_DB=$(CLOCK_BEAM_DB) BAD_DB=$(CHECK_DIR)/clock_detour.odb \
	    openroad -no_init -exit tests/cases/clock_detour.tcl
	if LEVEL=pep_beam MODE=func CORNER=slow SDC=$(SDC_pep_beam_func) DB=$(CHECK_DIR)/clock_detour.odb SPEF= \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl ; then \
	    echo "clock report passed a register clocked through a detour" ; exit 1 ; \
	else \
	    echo "clock report rejected the detour, as it must" ; \
	fi

# -----------------------------------------------------------------------------
# Flat timing of the whole chip with pads and both pep_beam copies
# -----------------------------------------------------------------------------
.PHONY: flat-timing flat-timing-placed flat-timing-fault

# Each level enters as the netlist that sign-off exported from its final
# database and with sign-off's extraction at the corner being timed. The
# flow's own final netlists leave out the antenna diodes, and a SPEF net that
# names a missing instance is dropped whole when it is read.
FLAT_SIGNOFF_DIR    ?= build/signoff
FLAT_CHIP_SIGNOFF   ?= $(FLAT_SIGNOFF_DIR)/pep_chip
FLAT_BEAM_SIGNOFF   ?= $(FLAT_SIGNOFF_DIR)/pep_beam
FLAT_CHIP_NETLIST   ?= $(FLAT_CHIP_SIGNOFF)/layout/final.v
FLAT_BEAM_NETLIST   ?= $(FLAT_BEAM_SIGNOFF)/layout/final.v
FLAT_CLOCKS         ?= propagated
FLAT_PARASITICS     ?= sign-off extraction of each level, per corner
FLAT_MODES          ?= func shift
FLAT_CORNERS        ?= slow typ fast
FLAT_SDC_DIR        ?= flow

corner_name_slow = slow_1p08V_125C
corner_name_typ  = typ_1p20V_25C
corner_name_fast = fast_1p32V_m40C
FLAT_CHIP_SPEF_slow ?= $(FLAT_CHIP_SIGNOFF)/parasitics/$(corner_name_slow).spef
FLAT_CHIP_SPEF_typ  ?= $(FLAT_CHIP_SIGNOFF)/parasitics/$(corner_name_typ).spef
FLAT_CHIP_SPEF_fast ?= $(FLAT_CHIP_SIGNOFF)/parasitics/$(corner_name_fast).spef
FLAT_BEAM_SPEF_slow ?= $(FLAT_BEAM_SIGNOFF)/parasitics/$(corner_name_slow).spef
FLAT_BEAM_SPEF_typ  ?= $(FLAT_BEAM_SIGNOFF)/parasitics/$(corner_name_typ).spef
FLAT_BEAM_SPEF_fast ?= $(FLAT_BEAM_SIGNOFF)/parasitics/$(corner_name_fast).spef

# One sta session for each mode and corner; every one runs, and any miss fails the target.
flat-timing:
	@status=0 ; \
	for mode in $(FLAT_MODES) ; do \
	  for corner in $(FLAT_CORNERS) ; do \
	    case $$corner in \
	      slow) chip_spef=$(FLAT_CHIP_SPEF_slow) ; beam_spef=$(FLAT_BEAM_SPEF_slow) ;; \
	      typ)  chip_spef=$(FLAT_CHIP_SPEF_typ) ; beam_spef=$(FLAT_BEAM_SPEF_typ) ;; \
	      fast) chip_spef=$(FLAT_CHIP_SPEF_fast) ; beam_spef=$(FLAT_BEAM_SPEF_fast) ;; \
	      *) echo "flat timing: unknown corner $$corner" ; exit 1 ;; \
	    esac ; \
	    echo "=== flat timing $$mode $$corner" ; \
	    MODE=$$mode CORNER=$$corner SDC=$(FLAT_SDC_DIR)/pep_chip_$$mode.sdc CLOCKS=$(FLAT_CLOCKS) \
	    CHIP_NETLIST=$(FLAT_CHIP_NETLIST) CHIP_SPEF=$$chip_spef \
	    BEAM_NETLIST=$(FLAT_BEAM_NETLIST) BEAM_SPEF=$$beam_spef PARASITICS="$(FLAT_PARASITICS)" \
	        sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl || status=1 ; \
	  done ; \
	done ; \
	exit $$status

# Until pep_chip is routed: its placed netlist with placement estimates and
# ideal clocks, beside the routed pep_beam.
PLACED_CHIP_DB ?= build/pep_chip/results/3_place.odb
PLACED_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(BEAM_VIEW_DIR)/pep_beam_slow.lib

flat-timing-placed:
	mkdir -p $(CHECK_DIR)
	DB=$(PLACED_CHIP_DB) LIBERTY="$(PLACED_LIBERTY)" \
	NETLIST_OUT=$(CHECK_DIR)/pep_chip_placed.v SPEF_OUT=$(CHECK_DIR)/pep_chip_placed.spef \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/placed_views.tcl
	$(MAKE) --no-print-directory flat-timing FLAT_CLOCKS=ideal \
	    FLAT_CHIP_NETLIST=$(CHECK_DIR)/pep_chip_placed.v FLAT_CORNERS="slow fast" \
	    FLAT_CHIP_SPEF_slow=$(CHECK_DIR)/pep_chip_placed.spef FLAT_CHIP_SPEF_fast=$(CHECK_DIR)/pep_chip_placed.spef \
	    FLAT_PARASITICS="ESTIMATED: pep_chip placed, placement estimates, ideal clocks; pep_beam routed and extracted"

# The check must reject port A's data arriving 14.5 ns after each forwarded
# edge, past the sampling edge 10 ns later, whatever else the chip misses.
flat-timing-fault:
	mkdir -p $(CHECK_DIR)/late_tdc
	sed -e '/tdc_a_clk.*-max 4.5/s/-max 4.5/-max 14.5/' $(FLAT_SDC_DIR)/pep_chip_func.sdc > $(CHECK_DIR)/late_tdc/pep_chip_func.sdc
	grep -c -- '-max 14.5' $(CHECK_DIR)/late_tdc/pep_chip_func.sdc
	if $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_SDC_DIR=$(CHECK_DIR)/late_tdc \
	        > $(CHECK_DIR)/late_tdc/flat_timing.log 2>&1 ; then \
	    echo "flat timing passed port A data 14.5 ns late" ; exit 1 ; \
	elif grep '^FAIL TDC port A inputs setup' $(CHECK_DIR)/late_tdc/flat_timing.log ; then \
	    echo "flat timing rejected port A data 14.5 ns late, as it must" ; \
	else \
	    echo "flat timing failed, but not on port A's setup" ; exit 1 ; \
	fi

# -----------------------------------------------------------------------------
# pep_beam geometry inside the chip GDS
# -----------------------------------------------------------------------------
.PHONY: block-gds-check block-gds-check-fault

BLOCK_CHECK_CHIP_GDS ?= $(CHIP_GDS)
BLOCK_CHECK_BEAM_GDS ?= build/pep_beam/results/6_final.gds

block-gds-check:
	$(PYTHON_EXE) scripts/block_gds_check.py --chip $(BLOCK_CHECK_CHIP_GDS) --block $(BLOCK_CHECK_BEAM_GDS)

# The check must reject a block GDS from which one Metal2 shape is gone.
block-gds-check-fault:
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) tests/cases/block_shape_removed.py $(BLOCK_CHECK_BEAM_GDS) $(CHECK_DIR)/pep_beam_shape_removed.gds
	if $(PYTHON_EXE) scripts/block_gds_check.py --chip $(BLOCK_CHECK_CHIP_GDS) \
	        --block $(CHECK_DIR)/pep_beam_shape_removed.gds > $(CHECK_DIR)/block_gds_fault.log 2>&1 ; then \
	    echo "block GDS check passed a block with a shape removed" ; exit 1 ; \
	elif grep '^FAIL block cell XOR block GDS' $(CHECK_DIR)/block_gds_fault.log ; then \
	    echo "block GDS check rejected the changed block, as it must" ; \
	else \
	    cat $(CHECK_DIR)/block_gds_fault.log ; echo "block GDS check failed, but not on the block's geometry" ; exit 1 ; \
	fi

# -----------------------------------------------------------------------------
# DC current density of the power grid
# -----------------------------------------------------------------------------
.PHONY: current-density current-density-fault

TECH_LEF          = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_LEVELS   ?= pep_beam pep_chip
BEAM_IR_DIR      ?= build/signoff/pep_beam/ir
CHIP_IR_DIR      ?= build/signoff/pep_chip/ir
CURRENT_BEAM_DB  ?= build/pep_beam/results/6_final.odb
CURRENT_CHIP_DB  ?= build/pep_chip/results/6_final.odb

# The current files come from 'signoff run signoff/LEVEL.toml --only ir'.
current-density:
	@status=0 ; \
	for level in $(CURRENT_LEVELS) ; do \
	  case $$level in \
	    pep_beam) db=$(CURRENT_BEAM_DB) ; ir=$(BEAM_IR_DIR) ;; \
	    pep_chip) db=$(CURRENT_CHIP_DB) ; ir=$(CHIP_IR_DIR) ;; \
	  esac ; \
	  echo "=== current density $$level" ; \
	  LEVEL=$$level DB=$$db IR_DIR=$$ir TECH_LEF=$(TECH_LEF) \
	      openroad -no_splash -python -exit scripts/current_density.py || status=1 ; \
	done ; \
	exit $$status

# The check must reject pep_beam's grid carrying ten times its current.
current-density-fault:
	mkdir -p $(CHECK_DIR)/ir_tenfold
	for file in $(BEAM_IR_DIR)/*.current.csv ; do \
	    awk -F, -v OFS=, 'NR == 1 { print ; next } { $$7 = sprintf("%.4e", $$7 * 10) ; print }' \
	        $$file > $(CHECK_DIR)/ir_tenfold/$$(basename $$file) ; \
	done
	if $(MAKE) --no-print-directory current-density CURRENT_LEVELS=pep_beam BEAM_IR_DIR=$(CHECK_DIR)/ir_tenfold ; then \
	    echo "current density passed ten times the current" ; exit 1 ; \
	else \
	    echo "current density rejected ten times the current, as it must" ; \
	fi

# Scan shift simulation (Verilator)
# -----------------------------------------------------------------------------
.PHONY: scan-shift scan-shift-fault

# The placed netlists unless the final ones are named
SCAN_CHIP_NETLIST ?= $(CHIP_DIR)/placed.v
SCAN_BEAM_NETLIST ?= $(BEAM_DIR)/placed.v
SCAN_CHIP_CHAINS  ?= $(CHIP_DIR)/results/scan_chains.txt
SCAN_BEAM_CHAINS  ?= $(BEAM_DIR)/results/scan_chains.txt

scan_shift = SCAN_CHIP_NETLIST=$(1) SCAN_BEAM_NETLIST=$(SCAN_BEAM_NETLIST) \
             SCAN_CHIP_CHAINS=$(SCAN_CHIP_CHAINS) SCAN_BEAM_CHAINS=$(SCAN_BEAM_CHAINS) \
             SCAN_WORK_DIR=$(2) SCAN_JOBS=$(NUM_CORES) bash scripts/scan_shift.sh

scan-shift: $(SCAN_CHIP_NETLIST) $(SCAN_BEAM_NETLIST)
	$(call scan_shift,$(SCAN_CHIP_NETLIST),build/scan_shift)

# The simulation must reject the chip whose chains tests/cases/scan_broken.tcl
# cuts and reorders, on wrong bits in both chains rather than a build failure.
scan-shift-fault: $(CHIP_BAD_NETLIST) $(SCAN_BEAM_NETLIST)
	if $(call scan_shift,$(CHIP_BAD_NETLIST),build/scan_shift_broken) > build/scan_shift_broken.log 2>&1 ; then \
	    cat build/scan_shift_broken.log ; echo "scan shift passed broken chains" ; exit 1 ; \
	fi
	cat build/scan_shift_broken.log
	grep -q "^SCAN FAIL: a chain lost or changed bits" build/scan_shift_broken.log
	for chain in 0 1 ; do \
	    grep -q "^SCAN chain $$chain: .*, [1-9][0-9]* wrong" build/scan_shift_broken.log || { echo "chain $$chain was not caught" ; exit 1 ; } ; \
	done
	echo "scan shift rejected the broken chains, as it must"

# -----------------------------------------------------------------------------
# Pad list and IO supplies
# -----------------------------------------------------------------------------
.PHONY: pad-list pad-list-check pad-list-fault io-supply-current io-supply-current-fault

PAD_LIST_DB        ?= build/pep_chip/results/6_final.odb
PAD_LIST_GDS       ?= $(CHIP_GDS)
PAD_LIST           ?= build/pep_chip/pad_list.rst
PAD_LIST_COMMITTED ?= doc/pad_list.rst
IO_LIB_DIR          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Written from the routed database and the finished GDS. Its committed copy
# is doc/pad_list.rst, which sign-off compares with this one.
pad-list:
	mkdir -p $(dir $(PAD_LIST))
	DB=$(PAD_LIST_DB) GDS=$(PAD_LIST_GDS) LIBERTY=$(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib OUT=$(PAD_LIST) \
	    openroad -no_splash -python -exit scripts/pad_list.py

pad-list-check: pad-list
	if diff -u $(PAD_LIST_COMMITTED) $(PAD_LIST) ; then \
	    echo "pad list: $(PAD_LIST_COMMITTED) matches the database" ; \
	else \
	    echo "pad list: $(PAD_LIST_COMMITTED) differs from the database" ; exit 1 ; \
	fi

# The check must reject a committed copy in which one bond pad has moved.
pad-list-fault:
	mkdir -p $(CHECK_DIR)
	sed -e '/^1  *tdc_a_data\[0\] /s/[0-9][0-9,.]*$$/9,999.00/' $(PAD_LIST_COMMITTED) > $(CHECK_DIR)/pad_list_moved.rst
	! cmp -s $(PAD_LIST_COMMITTED) $(CHECK_DIR)/pad_list_moved.rst
	if $(MAKE) --no-print-directory pad-list-check PAD_LIST_COMMITTED=$(CHECK_DIR)/pad_list_moved.rst ; then \
	    echo "pad list check passed a moved bond pad" ; exit 1 ; \
	else \
	    echo "pad list check rejected the moved bond pad, as it must" ; \
	fi

IO_SUPPLY_DB ?= build/pep_chip/results/6_final.odb
IO_LOAD_PF   ?= 10

# Sign-off analyses no net that feeds no logic cell or macro, so IOVDD and
# IOVSS get no current file. This check stands in for their current density.
io-supply-current:
	DB=$(IO_SUPPLY_DB) TECH_LEF=$(TECH_LEF) LOAD_PF=$(IO_LOAD_PF) \
	IO_LIBERTY="$(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib" \
	    openroad -no_splash -python -exit scripts/io_supply_current.py

# The check must reject twenty times the board load; ten times still passes.
io-supply-current-fault:
	mkdir -p $(CHECK_DIR)
	if $(MAKE) --no-print-directory io-supply-current IO_LOAD_PF=200 > $(CHECK_DIR)/io_supply_heavy.log 2>&1 ; then \
	    cat $(CHECK_DIR)/io_supply_heavy.log ; echo "IO supply check passed a 200 pF load" ; exit 1 ; \
	elif grep '^FAIL IOVSS rails' $(CHECK_DIR)/io_supply_heavy.log ; then \
	    echo "IO supply check rejected the 200 pF load, as it must" ; \
	else \
	    cat $(CHECK_DIR)/io_supply_heavy.log ; echo "IO supply check failed, but not on the rails" ; exit 1 ; \
	fi

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
.PHONY: views views-fault

# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, from the final
# databases and sign-off's extraction, each LEF and Liberty file read back.
VIEWS_BUILD   ?= build
VIEWS_DIR     ?= build/views
VIEWS_SIGNOFF ?= $(VIEWS_BUILD)/signoff
VIEWS_THREADS ?= 2

views:
	VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_THREADS=$(VIEWS_THREADS) \
	    bash scripts/views.sh

# The target must stop when the chip's slow extraction is missing.
VIEWS_FAULT_DIR ?= $(CHECK_DIR)/views_missing_spef

views-fault:
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)/signoff/pep_beam/parasitics $(VIEWS_FAULT_DIR)/signoff/pep_chip/parasitics
	ln -s $(abspath $(VIEWS_SIGNOFF))/pep_beam/parasitics/*.spef $(VIEWS_FAULT_DIR)/signoff/pep_beam/parasitics/
	ln -s $(abspath $(VIEWS_SIGNOFF))/pep_chip/parasitics/typ_1p20V_25C.spef \
	      $(abspath $(VIEWS_SIGNOFF))/pep_chip/parasitics/fast_1p32V_m40C.spef $(VIEWS_FAULT_DIR)/signoff/pep_chip/parasitics/
	if $(MAKE) --no-print-directory views VIEWS_SIGNOFF=$(VIEWS_FAULT_DIR)/signoff VIEWS_DIR=$(VIEWS_FAULT_DIR)/views \
	        > $(VIEWS_FAULT_DIR)/views.log 2>&1 ; then \
	    cat $(VIEWS_FAULT_DIR)/views.log ; echo "views passed without the chip's slow extraction" ; exit 1 ; \
	elif grep 'missing .*pep_chip/parasitics/slow_1p08V_125C.spef' $(VIEWS_FAULT_DIR)/views.log ; then \
	    echo "views rejected the missing extraction, as it must" ; \
	else \
	    cat $(VIEWS_FAULT_DIR)/views.log ; echo "views failed, but not on the missing extraction" ; exit 1 ; \
	fi

# -----------------------------------------------------------------------------
# I/O timing table
# -----------------------------------------------------------------------------
.PHONY: io-timing io-timing-check io-timing-fault io-timing-check-fault

# The table is measured like flat timing, one sta session for each mode and
# corner. It names no run, so that a rebuild with equal figures equals the
# committed copy.
IO_TIMING_DIR       ?= build/io_timing
IO_TIMING_COMMITTED ?= doc/io_timing.rst

io-timing:
	rm -rf $(IO_TIMING_DIR)/figures
	mkdir -p $(IO_TIMING_DIR)/figures
	@for mode in func shift ; do \
	  for corner in slow typ fast ; do \
	    case $$corner in \
	      slow) chip_spef=$(FLAT_CHIP_SPEF_slow) ; beam_spef=$(FLAT_BEAM_SPEF_slow) ;; \
	      typ)  chip_spef=$(FLAT_CHIP_SPEF_typ) ; beam_spef=$(FLAT_BEAM_SPEF_typ) ;; \
	      fast) chip_spef=$(FLAT_CHIP_SPEF_fast) ; beam_spef=$(FLAT_BEAM_SPEF_fast) ;; \
	    esac ; \
	    echo "=== io timing $$mode $$corner" ; \
	    MODE=$$mode CORNER=$$corner SDC=$(FLAT_SDC_DIR)/pep_chip_$$mode.sdc \
	    CHIP_NETLIST=$(FLAT_CHIP_NETLIST) CHIP_SPEF=$$chip_spef \
	    BEAM_NETLIST=$(FLAT_BEAM_NETLIST) BEAM_SPEF=$$beam_spef \
	    FIGURES=$(IO_TIMING_DIR)/figures/$${mode}_$$corner.txt \
	        sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/io_timing.tcl || exit 1 ; \
	  done ; \
	done
	FIGURES_DIR=$(IO_TIMING_DIR)/figures TABLE=$(IO_TIMING_DIR)/io_timing.rst \
	    sta -no_init -no_splash -exit scripts/io_timing.tcl

io-timing-check:
	diff -u $(IO_TIMING_COMMITTED) $(IO_TIMING_DIR)/io_timing.rst
	@echo "io timing table: $(IO_TIMING_COMMITTED) matches $(IO_TIMING_DIR)/io_timing.rst"

# The generator must stop on a missing SPEF rather than time the chip
# without its parasitics.
io-timing-fault:
	mkdir -p $(IO_TIMING_DIR)/missing_spef
	if $(MAKE) --no-print-directory io-timing IO_TIMING_DIR=$(IO_TIMING_DIR)/missing_spef \
	        FLAT_CHIP_SPEF_slow=$(IO_TIMING_DIR)/missing_spef/none.spef > $(IO_TIMING_DIR)/missing_spef/io_timing.log 2>&1 ; then \
	    echo "io timing made a table without the chip's slow SPEF" ; exit 1 ; \
	elif grep '^io timing: no CHIP_SPEF' $(IO_TIMING_DIR)/missing_spef/io_timing.log ; then \
	    echo "io timing stopped on the missing SPEF, as it must" ; \
	else \
	    cat $(IO_TIMING_DIR)/missing_spef/io_timing.log ; echo "io timing failed, but not on the missing SPEF" ; exit 1 ; \
	fi

# The check must reject a committed table with one figure changed.
io-timing-check-fault:
	mkdir -p $(IO_TIMING_DIR)/changed
	awk 'done == 0 && /setup time/ { sub(/[0-9]+\.[0-9][0-9]$$/, "9.99") ; done = 1 } { print }' \
	    $(IO_TIMING_COMMITTED) > $(IO_TIMING_DIR)/changed/io_timing.rst
	! cmp -s $(IO_TIMING_COMMITTED) $(IO_TIMING_DIR)/changed/io_timing.rst
	if $(MAKE) --no-print-directory io-timing-check IO_TIMING_COMMITTED=$(IO_TIMING_DIR)/changed/io_timing.rst ; then \
	    echo "io timing check passed a changed figure" ; exit 1 ; \
	else \
	    echo "io timing check rejected the changed figure, as it must" ; \
	fi

# -----------------------------------------------------------------------------
# Proofs for mutants that change nothing at a pin or register
# -----------------------------------------------------------------------------
.PHONY: proofs proofs-fault

# Each proof compares a mutated module with release 1.1's own (and runs on
# the current RTL with --rtl rtl); proofs-fault gives each proof a change
# that shows at its outputs, which every proof must reject. The self-test
# controller's proofs need release 1.2's RTL and the hub's status mask
# proof release 1.3's, so they run on the current RTL alone.
PROOFS_1_2 := mbist_position mbist_pins
PROOFS_1_3 := hub_status_mask
PROOFS_1_1 := $(filter-out $(PROOFS_1_2) $(PROOFS_1_3),$(basename $(notdir $(wildcard tests/proofs/*.sby))))

proofs:
	rm -rf build/proofs/rtl-1.1 && mkdir -p build/proofs/rtl-1.1
	set -o pipefail ; git archive df3e35e rtl | tar -x -C build/proofs/rtl-1.1
	bash tests/proofs/run.sh --rtl build/proofs/rtl-1.1/rtl build/proofs/release-1.1 $(PROOFS_1_1)
	bash tests/proofs/run.sh --rtl rtl build/proofs/current

proofs-fault:
	rm -rf build/proofs/rtl-1.1 && mkdir -p build/proofs/rtl-1.1
	set -o pipefail ; git archive df3e35e rtl | tar -x -C build/proofs/rtl-1.1
	bash tests/proofs/run.sh --bad --rtl build/proofs/rtl-1.1/rtl build/proofs/bad $(PROOFS_1_1)
	bash tests/proofs/run.sh --bad --rtl rtl build/proofs/bad-current $(PROOFS_1_2)

# The CONTROL[4] status mask proof beside the hub's mutant proof, on the
# current RTL alone
.PHONY: hub-proof

hub-proof:
	TMPDIR=/tmp bash tests/proofs/run.sh --rtl rtl build/proofs/hub hub_status_mask hub_select

# The status mask proof must fail on a hub that takes STATUS[10] or
# STATUS[2] off the pin as well, on one that takes nothing off it, and on
# one that keeps STATUS[10] or STATUS[2] clear while CONTROL[4] is set.
.PHONY: hub-proof-fault

hub-proof-fault:
	@status=0 ; \
	for hub in $$($(PYTHON) scripts/eco_bad_hub.py --list) ; do \
	    out=build/proofs/bad_hub_$$hub ; \
	    rm -rf $$out && mkdir -p $$out && cp -r rtl $$out/rtl ; \
	    $(PYTHON) scripts/eco_bad_hub.py $$hub $$out/rtl || { status=1 ; continue ; } ; \
	    echo "=== hub $$hub" ; \
	    TMPDIR=/tmp bash tests/proofs/run.sh --bad --rtl $$out/rtl $$out hub_status_mask || status=1 ; \
	    grep -m 1 "failed assertion" $$out/hub_status_mask.log | sed 's/.*summary: *//' ; \
	done ; \
	exit $$status

# -----------------------------------------------------------------------------
# Spare cell clusters of both levels, by region
# -----------------------------------------------------------------------------
.PHONY: spare-list

SPARE_LIST     := build/spare_cells.rst
SPARE_CHIP_DB  ?= $(CHIP_DIR)/results/6_final.odb
SPARE_BEAM_DB  ?= $(BEAM_DIR)/results/6_final.odb

# Written from both final databases; its committed copy is
# doc/spare_cells.rst, which the integration notes include.
spare-list:
	mkdir -p build/spare_list
	SPARE_DB=$(SPARE_CHIP_DB) SPARE_LIST=build/spare_list/pep_chip.rst \
	    openroad -no_splash -no_init -exit scripts/spare_list.tcl
	SPARE_DB=$(SPARE_BEAM_DB) SPARE_LIST=build/spare_list/pep_beam.rst \
	    openroad -no_splash -no_init -exit scripts/spare_list.tcl
	cat build/spare_list/pep_chip.rst > $(SPARE_LIST)
	echo "" >> $(SPARE_LIST)
	cat build/spare_list/pep_beam.rst >> $(SPARE_LIST)

# -----------------------------------------------------------------------------
# Power by unit, register group and window
# -----------------------------------------------------------------------------
.PHONY: power-report power-report-fault

POWER_DIR := build/power_report
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The kit's pad models drive their inout pin from the core side, which
# Verilator takes for an assignment to an input, so that error is waived.
POWER_VERILATOR := verilator --timing --timescale 1ns/1ps --trace -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --cc --main --exe --prefix Vtrace --top-module power_trace -Itb -Irtl
POWER_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# Sign-off's power check on the whole workload and on the TDC traffic, the
# clock pin split of each run, and an RTL trace of each level's workload run
# for the load rates. The rest of the workload is whole less traffic.
power-report:
	mkdir -p $(POWER_DIR)
	$(SIGNOFF) run signoff/pep_chip.toml --only power -j $(NUM_CORES) --out $(POWER_DIR)/pep_chip
	$(SIGNOFF) run signoff/pep_chip_traffic.toml --only power -j $(NUM_CORES) --out $(POWER_DIR)/pep_chip_traffic
	$(SIGNOFF) run signoff/pep_beam.toml --only power -j $(NUM_CORES) --out $(POWER_DIR)/pep_beam
	for run in pep_chip pep_chip_traffic pep_beam ; do \
	  case $$run in pep_beam) block_lib=none ;; *) block_lib=build/pep_beam/results/pep_beam_typ.lib ;; esac ; \
	  RUN_DIR=$(POWER_DIR)/$$run BLOCK_LIB=$$block_lib SPLIT_OUT=$(POWER_DIR)/$$run.split.tsv \
	      openroad -no_init -no_splash -threads 1 -exit scripts/power_split.tcl || exit 1 ; \
	done
	for level in pep_chip pep_beam ; do \
	  printf 'module power_trace;\n    %s_tb bench();\n    initial begin\n        $$dumpfile("%s");\n        $$dumpvars(0, bench.dut);\n    end\nendmodule\n' \
	      $$level $(POWER_DIR)/$$level.vcd > $(POWER_DIR)/$$level.trace.sv ; \
	  files=$$($(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$$level.json'))['files']))") ; \
	  $(POWER_VERILATOR) --Mdir $(POWER_DIR)/$$level.obj -o trace_bench $(POWER_MODELS) $$files \
	      tb/$${level}_tb.sv $(POWER_DIR)/$$level.trace.sv > $(POWER_DIR)/$$level.verilator.log 2>&1 || exit 1 ; \
	  $(MAKE) -s -C $(POWER_DIR)/$$level.obj -f Vtrace.mk -j $(NUM_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 > /dev/null || exit 1 ; \
	  $(POWER_DIR)/$$level.obj/trace_bench +verilator+seed+1 +test=workload +period_ns=7.1428 > $(POWER_DIR)/$$level.trace.log ; \
	  grep -q '^BENCH PASS' $(POWER_DIR)/$$level.trace.log || { cat $(POWER_DIR)/$$level.trace.log ; exit 1 ; } ; \
	done
	$(PYTHON) scripts/power_split.py --level pep_chip --whole $(POWER_DIR)/pep_chip \
	    --whole-split $(POWER_DIR)/pep_chip.split.tsv --traffic $(POWER_DIR)/pep_chip_traffic \
	    --traffic-split $(POWER_DIR)/pep_chip_traffic.split.tsv --trace $(POWER_DIR)/pep_chip.vcd \
	    --out $(POWER_DIR)/pep_chip.rst
	$(PYTHON) scripts/power_split.py --level pep_beam --whole $(POWER_DIR)/pep_beam \
	    --whole-split $(POWER_DIR)/pep_beam.split.tsv --trace $(POWER_DIR)/pep_beam.vcd \
	    --inside $(POWER_DIR)/pep_chip.vcd --out $(POWER_DIR)/pep_beam.rst
	cat $(POWER_DIR)/pep_chip.rst $(POWER_DIR)/pep_beam.rst > $(POWER_DIR)/power_split.rst

# The generator must stop on a row of instances.tsv that it cannot read.
power-report-fault:
	rm -rf $(POWER_DIR)/garbled
	mkdir -p $(POWER_DIR)/garbled/power
	cp $(POWER_DIR)/pep_beam/report.json $(POWER_DIR)/garbled/
	cp $(POWER_DIR)/pep_beam/power/clocks.log $(POWER_DIR)/garbled/power/
	awk 'NR == 100 { $$3 = "none" } { print }' OFS='\t' $(POWER_DIR)/pep_beam/power/instances.tsv \
	    > $(POWER_DIR)/garbled/power/instances.tsv
	if $(PYTHON) scripts/power_split.py --level pep_beam --whole $(POWER_DIR)/garbled \
	        --whole-split $(POWER_DIR)/pep_beam.split.tsv --trace $(POWER_DIR)/pep_beam.vcd \
	        --inside $(POWER_DIR)/pep_chip.vcd --out $(POWER_DIR)/garbled/power_split.rst \
	        > $(POWER_DIR)/garbled/power_split.log 2>&1 ; then \
	    echo "power split read a garbled instances.tsv" ; exit 1 ; \
	elif grep '^power split: instances.tsv line 100 cannot be read' $(POWER_DIR)/garbled/power_split.log ; then \
	    echo "power split stopped on the garbled row, as it must" ; \
	else \
	    cat $(POWER_DIR)/garbled/power_split.log ; echo "power split failed, but not on the garbled row" ; exit 1 ; \
	fi

# =============================================================================
# eco.mk : ECO 1 sources, synthesis and metal-only change
# =============================================================================

# Release 1.3 only. Release 1.4 has CONTROL[4] in rtl/, so the Makefile no
# longer includes this file; it runs at commit ba9af3f, as the README says.

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# Release 1.2's files stay as they are. The ECO's RTL, model and bench
# changes are patches in eco/, applied to a copy of the tracked tree under
# build/eco/src, where the patched RTL is also synthesized.
ECO_DIR     := $(BUILD_DIR)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_TRACKED  = $(shell git -C $(PROJECT_DIR) ls-files rtl tb model tests designs flow Makefile signoff scripts)

$(ECO_DIR)/src.sha: always
	$(call content_hash,$(ECO_PATCHES) $(addprefix $(PROJECT_DIR)/,$(ECO_TRACKED)))

$(ECO_DIR)/src.done: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(PROJECT_DIR) && cp --parents $(ECO_TRACKED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES) ; do \
	    echo "applying $$patch" ; \
	    patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1 ; \
	done
	touch $@

# The patched chip's synthesis, with the block taken through placement as
# for the earlier releases, since the chip's synthesis reads only its pins
ECO_SYNTH := $(ECO_SRC)/build/pep_chip/results/1_2_yosys.v

$(ECO_DIR)/synth.done: $(ECO_DIR)/src.done
	$(MAKE) --no-print-directory -C $(ECO_SRC) chip-synth BEAM_VIEW_STAGE=3_place NUM_CORES=$(NUM_CORES)
	test -s $(ECO_SYNTH)
	touch $@

.PHONY: eco-src eco-synth
eco-src:   $(ECO_DIR)/src.done
eco-synth: $(ECO_DIR)/synth.done

# -----------------------------------------------------------------------------
# The change on release 1.2's routed chip
# -----------------------------------------------------------------------------

# Three sessions: the netlist change and the cut branches on the database,
# the new branches routed in a session from DEF with every other wire held,
# and the branches spliced into the database, which becomes the ECO's
# 6_1_fill.odb. The flow's final report and GDS follow, then seal ring and
# fill as for release 1.2.
ECO_CHIP_DIR := $(BUILD_DIR)/pep_chip_eco
ECO_OBJECTS  := $(ECO_CHIP_DIR)/objects
ECO_SCRIPTS   = $(sort $(wildcard $(PROJECT_DIR)/eco/*.py)) $(PROJECT_DIR)/eco/spares.txt

eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/pep_chip/config.mk \
  PROJECT_DIR=$(PROJECT_DIR) \
  PEP_SCRIPTS=$(call snapshot_dir,pep_chip_eco,final) \
  NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(ECO_CHIP_DIR) \
  RESULTS_DIR=$(ECO_CHIP_DIR)/results \
  LOG_DIR=$(ECO_CHIP_DIR)/logs \
  REPORTS_DIR=$(ECO_CHIP_DIR)/reports \
  OBJECTS_DIR=$(ECO_OBJECTS)

ECO_ENV = ECO_OBJECTS=$(ECO_OBJECTS) \
  ECO_PLAN=$(ECO_OBJECTS)/eco1_plan.json \
  ECO_SCRATCH_DEF=$(ECO_OBJECTS)/eco1_scratch.def \
  ECO_BRANCHES=$(ECO_OBJECTS)/eco1_branches.json \
  ECO_EDITED=$(ECO_OBJECTS)/eco1_edited.odb

$(ECO_CHIP_DIR)/chip.sha: $(CHIP_DIR)/final.done always
	$(call content_hash,$(CHIP_DIR)/final.sha $(ECO_SCRIPTS) $(PROJECT_DIR)/flow/eco.mk)

$(ECO_CHIP_DIR)/chip.done: $(ECO_CHIP_DIR)/chip.sha
	$(call snapshot,pep_chip_eco,final)
	rm -rf $(ECO_OBJECTS) $(ECO_CHIP_DIR)/results
	mkdir -p $(ECO_OBJECTS) $(ECO_CHIP_DIR)/results $(ECO_CHIP_DIR)/logs $(ECO_CHIP_DIR)/reports
	set -o pipefail ; $(ECO_ENV) ECO_INPUT=$(CHIP_DIR)/results/6_final.odb \
	  ECO_SPARES_REPORT=$(CHIP_DIR)/reports/spares.rpt ECO_SPARES_LIST=$(PROJECT_DIR)/eco/spares.txt \
	  ECO_CHAINS_IN=$(CHIP_DIR)/results/scan_chains.txt ECO_OUTPUT=$(ECO_OBJECTS)/eco1_edited.odb \
	  openroad -python -no_init -exit $(PROJECT_DIR)/eco/pep_eco1_edit.py 2>&1 | tee $(ECO_CHIP_DIR)/logs/eco1_edit.log
	test -s $(ECO_OBJECTS)/eco1_edited.odb
	$(eco_orfs) run RUN_SCRIPT=$(PROJECT_DIR)/eco/pep_eco1_route.py RUN_LOG_NAME_STEM=eco1_route $(ECO_ENV)
	test -s $(ECO_OBJECTS)/eco1_branches.json
	set -o pipefail ; $(ECO_ENV) ECO_OUTPUT=$(ECO_CHIP_DIR)/results/6_1_fill.odb \
	  ECO_CHAINS_IN=$(CHIP_DIR)/results/scan_chains.txt ECO_CHAINS_OUT=$(ECO_CHIP_DIR)/results/scan_chains.txt \
	  openroad -python -no_init -exit $(PROJECT_DIR)/eco/pep_eco1_splice.py 2>&1 | tee $(ECO_CHIP_DIR)/logs/eco1_splice.log
	test -s $(ECO_CHIP_DIR)/results/6_1_fill.odb
	cp $(CHIP_DIR)/results/5_route.sdc $(CHIP_DIR)/results/6_1_fill.sdc $(ECO_CHIP_DIR)/results/
	$(eco_orfs) do-6_final.sdc do-6_report do-gds
	test -s $(ECO_CHIP_DIR)/results/6_final.gds
	touch $@

ECO_CHIP_GDS := $(ECO_CHIP_DIR)/results/pep_chip.gds

$(ECO_CHIP_GDS): $(ECO_CHIP_DIR)/chip.done scripts/chip_finish.sh scripts/chip_finish.py
	set -o pipefail ; \
	CHIP_GDS_IN=$(ECO_CHIP_DIR)/results/6_final.gds CHIP_GDS_OUT=$@ CHIP_TOP=pep_chip CHIP_WORK=$(ECO_OBJECTS)/finish \
	SEAL_OFFSET=$(CHIP_SEAL_OFFSET) bash scripts/chip_finish.sh 2>&1 | tee $(ECO_CHIP_DIR)/logs/chip_finish.log

.PHONY: eco-chip eco-gds
eco-chip: $(ECO_CHIP_DIR)/chip.done
eco-gds:  $(ECO_CHIP_GDS)

# -----------------------------------------------------------------------------
# Checks of the changed chip
# -----------------------------------------------------------------------------

# The project's checks read a build folder's layout: pep_chip and pep_beam
# under it, their sign-off runs under signoff/. This folder holds links to
# the changed chip, release 1.2's block and their sign-off runs.
ECO_LAYOUT     := $(ECO_DIR)/layout
ECO_SIGNOFF    := build/signoff/pep_chip_eco
ECO_IO_TIMING  := $(ECO_DIR)/io_timing

.PHONY: eco-layout eco-io-timing eco-io-timing-check eco-pad-list eco-pad-list-check eco-flat-timing \
        eco-clock-report eco-current-density eco-io-supply-current eco-block-gds-check eco-reset-xcheck \
        eco-views eco-equiv-1-2

eco-layout:
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)/signoff
	ln -s ../../pep_chip_eco $(ECO_LAYOUT)/pep_chip
	ln -s ../../pep_beam $(ECO_LAYOUT)/pep_beam
	ln -s ../../../signoff/pep_chip_eco $(ECO_LAYOUT)/signoff/pep_chip
	ln -s ../../../signoff/pep_beam $(ECO_LAYOUT)/signoff/pep_beam

# The I/O table is measured on the changed chip's netlist and extraction and
# must equal the committed table, since no path to a pin was changed.
eco-io-timing:
	$(MAKE) --no-print-directory io-timing FLAT_CHIP_SIGNOFF=$(ECO_SIGNOFF).rc IO_TIMING_DIR=$(ECO_IO_TIMING)

eco-io-timing-check:
	$(MAKE) --no-print-directory io-timing-check IO_TIMING_DIR=$(ECO_IO_TIMING)

eco-pad-list:
	$(MAKE) --no-print-directory pad-list PAD_LIST_DB=$(ECO_CHIP_DIR)/results/6_final.odb \
	    PAD_LIST_GDS=$(ECO_CHIP_GDS) PAD_LIST=$(ECO_CHIP_DIR)/pad_list.rst

eco-pad-list-check:
	$(MAKE) --no-print-directory pad-list-check PAD_LIST_DB=$(ECO_CHIP_DIR)/results/6_final.odb \
	    PAD_LIST_GDS=$(ECO_CHIP_GDS) PAD_LIST=$(ECO_CHIP_DIR)/pad_list.rst

eco-flat-timing: eco-layout
	$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF_DIR=$(ECO_LAYOUT)/signoff

eco-clock-report: eco-layout
	$(MAKE) --no-print-directory clock-report FLAT_SIGNOFF_DIR=$(ECO_LAYOUT)/signoff

eco-current-density:
	$(MAKE) --no-print-directory current-density CURRENT_LEVELS=pep_chip \
	    CURRENT_CHIP_DB=$(ECO_CHIP_DIR)/results/6_final.odb CHIP_IR_DIR=$(ECO_SIGNOFF)/ir

eco-io-supply-current:
	$(MAKE) --no-print-directory io-supply-current IO_SUPPLY_DB=$(ECO_CHIP_DIR)/results/6_final.odb

eco-block-gds-check:
	$(MAKE) --no-print-directory block-gds-check BLOCK_CHECK_CHIP_GDS=$(ECO_CHIP_GDS)

# The four-state reset check reads the RTL, so it runs in the patched copy.
eco-reset-xcheck: $(ECO_DIR)/src.done
	$(MAKE) --no-print-directory -C $(ECO_SRC) reset-xcheck

eco-views: eco-layout
	$(MAKE) --no-print-directory views VIEWS_BUILD=$(ECO_LAYOUT) VIEWS_SIGNOFF=$(ECO_LAYOUT)/signoff \
	    VIEWS_DIR=$(ECO_DIR)/views

# The changed chip with CONTROL[4] held at its reset value against release
# 1.2's final netlist
eco-equiv-1-2:
	$(SIGNOFF) run signoff/pep_chip_vs_1_2.toml -j $(NUM_CORES) --only equiv --out build/signoff/pep_chip_vs_1_2

# Clock arrival at the new register beside its neighbours, the paths
# through the patch and each mode's worst slack, at the slow and fast
# corners, on sign-off's netlist and extraction of the changed chip
ECO_TIMING_DIR := $(ECO_DIR)/timing

.PHONY: eco-timing
eco-timing: eco-layout
	mkdir -p $(ECO_TIMING_DIR)
	@for mode in func shift ; do \
	  for corner in slow fast ; do \
	    case $$corner in \
	      slow) chip_spef=$(ECO_SIGNOFF)/parasitics/$(corner_name_slow).spef ; beam_spef=build/signoff/pep_beam/parasitics/$(corner_name_slow).spef ;; \
	      fast) chip_spef=$(ECO_SIGNOFF)/parasitics/$(corner_name_fast).spef ; beam_spef=build/signoff/pep_beam/parasitics/$(corner_name_fast).spef ;; \
	    esac ; \
	    echo "=== eco timing $$mode $$corner" ; \
	    MODE=$$mode CORNER=$$corner SDC=flow/pep_chip_$$mode.sdc SPARES_USED=eco/spares.txt \
	    CHIP_NETLIST=$(ECO_SIGNOFF)/layout/final.v CHIP_SPEF=$$chip_spef \
	    BEAM_NETLIST=build/signoff/pep_beam/layout/final.v BEAM_SPEF=$$beam_spef \
	        sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/eco_timing.tcl \
	        > $(ECO_TIMING_DIR)/$${mode}_$$corner.rpt 2>&1 || { tail -5 $(ECO_TIMING_DIR)/$${mode}_$$corner.rpt ; exit 1 ; } ; \
	  done ; \
	done

# Picture of the patched area: cells grey, spare cells pale, the used spares
# outlined, and the patch's nets by layer (Metal1 blue, Metal2 red, Metal3
# green, Metal4 purple)
.PHONY: eco-picture
eco-picture:
	PICTURE_DB=$(ECO_CHIP_DIR)/results/6_final.odb PICTURE_DEF=$(ECO_CHIP_DIR)/results/6_final.def \
	PICTURE_PLAN=$(ECO_OBJECTS)/eco1_plan.json PICTURE_SPARES=eco/spares.txt \
	PICTURE_SVG=$(ECO_CHIP_DIR)/patch.svg PICTURE_WIDTH=900 \
	    openroad -python -no_init -exit scripts/eco_picture.py
	convert $(ECO_CHIP_DIR)/patch.svg -colors 32 doc/eco1_patch.png

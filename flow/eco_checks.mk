# =============================================================================
# eco_checks.mk : ECO 1 status mask proof and planted-fault bench
# =============================================================================

# Release 1.3 only. Release 1.4 has CONTROL[4] in rtl/, so the Makefile no
# longer includes this file; it runs at commit ba9af3f, as the README says.

# -----------------------------------------------------------------------------
# Status mask proof
# -----------------------------------------------------------------------------
.PHONY: eco-proofs eco-proofs-fault

ECO_PROOF_DIR := $(ECO_DIR)/proofs
ECO_PROOF_SET := $(ECO_SRC)/tests/proofs
ECO_PROOFS    := hub_status_mask hub_select

# The proof is kept as hub_status_mask.eco, so that release 1.2's proof
# targets, which take every .sby of tests/proofs, leave it out. It joins the
# patched copy's set as a .sby, where run.sh reads the patched RTL, and runs
# there beside the hub's mutant proof.
define eco_proof_stage
	cp $(PROJECT_DIR)/tests/proofs/hub_status_mask.sv $(ECO_PROOF_SET)/hub_status_mask.sv
	cp $(PROJECT_DIR)/tests/proofs/hub_status_mask.eco $(ECO_PROOF_SET)/hub_status_mask.sby
endef

eco-proofs: eco-src
	$(eco_proof_stage)
	TMPDIR=/tmp bash $(ECO_PROOF_SET)/run.sh $(ECO_PROOF_DIR)/patched $(ECO_PROOFS)

# The proof must fail on a hub that takes STATUS[10] or STATUS[2] off the pin
# as well, on one that takes nothing off it, and on one that keeps STATUS[10]
# or STATUS[2] clear while CONTROL[4] is set.
eco-proofs-fault: eco-src
	$(eco_proof_stage)
	@status=0 ; \
	for hub in $$($(PYTHON) scripts/eco_bad_hub.py --list) ; do \
	    out=$(ECO_PROOF_DIR)/bad_$$hub ; \
	    rm -rf $$out && mkdir -p $$out && cp -r $(ECO_SRC)/rtl $$out/rtl ; \
	    $(PYTHON) scripts/eco_bad_hub.py $$hub $$out/rtl || { status=1 ; continue ; } ; \
	    echo "=== hub $$hub" ; \
	    TMPDIR=/tmp bash $(ECO_PROOF_SET)/run.sh --bad --rtl $$out/rtl $$out hub_status_mask || status=1 ; \
	    grep -m 1 "failed assertion" $$out/hub_status_mask.log | sed 's/.*summary: *//' ; \
	done ; \
	exit $$status

# -----------------------------------------------------------------------------
# Planted-fault bench on the patched chip
# -----------------------------------------------------------------------------
.PHONY: eco-selftest-faults eco-selftest-faults-fault

ECO_SELFTEST_VIEWS      ?= rtl synth final
ECO_SELFTEST_JOBS       ?= 4
ECO_SELFTEST_DIR        ?= $(ECO_DIR)/selftest_faults
ECO_SELFTEST_SYNTH_CHIP ?= $(ECO_SYNTH)
ECO_SELFTEST_SYNTH_BEAM ?= $(ECO_SRC)/build/pep_beam/results/1_2_yosys.v
ECO_SELFTEST_FINAL_CHIP ?= $(BUILD_DIR)/signoff/pep_chip_eco/layout/final.v
ECO_SELFTEST_FINAL_BEAM ?= $(BUILD_DIR)/signoff/pep_beam/layout/final.v

# The patched bench runs from the patched copy, on its RTL or on the ECO's
# netlists. pep_beam is release 1.2's, so its netlists come from the copy's
# own block synthesis and from the block's release sign-off.
eco-selftest-faults: eco-src $(if $(filter synth,$(ECO_SELFTEST_VIEWS)),eco-synth)
	@status=0 ; \
	for view in $(ECO_SELFTEST_VIEWS) ; do \
	  case $$view in \
	    synth) chip=$(ECO_SELFTEST_SYNTH_CHIP) ; beam=$(ECO_SELFTEST_SYNTH_BEAM) ;; \
	    final) chip=$(ECO_SELFTEST_FINAL_CHIP) ; beam=$(ECO_SELFTEST_FINAL_BEAM) ;; \
	    *)     chip= ; beam= ;; \
	  esac ; \
	  echo "=== self-test faults chip $$view, patched" ; \
	  SELFTEST_CHIP_NETLIST=$$chip SELFTEST_BEAM_NETLIST=$$beam \
	  SELFTEST_WORK_DIR=$(ECO_SELFTEST_DIR) SELFTEST_JOBS=$(ECO_SELFTEST_JOBS) \
	      bash $(ECO_SRC)/scripts/selftest_faults.sh --level chip --view $$view || status=1 ; \
	done ; \
	exit $$status

# The patched bench must reject a hub that takes STATUS[10] off the pin with
# CONTROL[4] set, or keeps it clear then, and on the pin check rather than on
# a build or a report.
ECO_SELFTEST_BAD := $(ECO_SELFTEST_DIR)_bad_hub

eco-selftest-faults-fault: eco-src
	@status=0 ; \
	for hub in pin_bist store_bist ; do \
	    out=$(ECO_SELFTEST_BAD)/$$hub ; \
	    rm -rf $$out && mkdir -p $$out && cp -r $(ECO_SRC)/rtl $$out/rtl ; \
	    $(PYTHON) scripts/eco_bad_hub.py $$hub $$out/rtl || { status=1 ; continue ; } ; \
	    log=$$out/fifo_stuck0.log ; \
	    if SELFTEST_WORK_DIR=$$out bash $(ECO_SRC)/scripts/selftest_faults.sh \
	            --level chip --view rtl --rtl $$out/rtl fifo_stuck0 > $$log 2>&1 ; then \
	        echo "patched self-test bench passed hub $$hub" ; status=1 ; \
	    elif grep "error: status pin 0 with CONTROL\[4\] set after a failed FIFO test" $$log ; then \
	        echo "patched self-test bench rejected hub $$hub, as it must" ; \
	    else \
	        cat $$log ; echo "patched self-test bench failed hub $$hub, but not on the status pin" ; status=1 ; \
	    fi ; \
	done ; \
	exit $$status

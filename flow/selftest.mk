# =============================================================================
# selftest.mk : memory self-test against planted SRAM faults
# =============================================================================

.PHONY: selftest-faults selftest-faults-fault

SELFTEST_VIEWS      ?= rtl synth final
SELFTEST_LEVELS     ?= beam chip
SELFTEST_JOBS       ?= 4
SELFTEST_DIR        ?= build/selftest_faults
SELFTEST_SYNTH_CHIP ?= build/pep_chip/results/1_2_yosys.v
SELFTEST_SYNTH_BEAM ?= build/pep_beam/results/1_2_yosys.v
SELFTEST_FINAL_CHIP ?= build/signoff/pep_chip/layout/final.v
SELFTEST_FINAL_BEAM ?= build/signoff/pep_beam/layout/final.v

# Every level and view runs, and any miss fails the target. A chip netlist
# is simulated with the beam netlist of the same view.
selftest-faults:
	@status=0 ; \
	for view in $(SELFTEST_VIEWS) ; do \
	  case $$view in \
	    synth) chip=$(SELFTEST_SYNTH_CHIP) ; beam=$(SELFTEST_SYNTH_BEAM) ;; \
	    final) chip=$(SELFTEST_FINAL_CHIP) ; beam=$(SELFTEST_FINAL_BEAM) ;; \
	    *)     chip= ; beam= ;; \
	  esac ; \
	  for level in $(SELFTEST_LEVELS) ; do \
	    echo "=== self-test faults $$level $$view" ; \
	    SELFTEST_CHIP_NETLIST=$$chip SELFTEST_BEAM_NETLIST=$$beam \
	    SELFTEST_WORK_DIR=$(SELFTEST_DIR) SELFTEST_JOBS=$(SELFTEST_JOBS) \
	        bash scripts/selftest_faults.sh --level $$level --view $$view || status=1 ; \
	  done ; \
	done ; \
	exit $$status

# The bench must reject fault-free memories when it expects a planted
# fault, and fail on the report rather than on a build or a time-out.
selftest-faults-fault:
	@status=0 ; \
	for run in chip:fifo_stuck0:0 beam:bank_write_b:1 ; do \
	    level=$${run%%:*} ; rest=$${run#*:} ; name=$${rest%%:*} ; controller=$${rest#*:} ; \
	    log=$(SELFTEST_DIR)_unplanted/$$level-$$name.log ; \
	    mkdir -p $(SELFTEST_DIR)_unplanted ; \
	    if SELFTEST_WORK_DIR=$(SELFTEST_DIR)_unplanted \
	            bash scripts/selftest_faults.sh --level $$level --view rtl --unplanted $$name > $$log 2>&1 ; then \
	        echo "self-test bench passed $$name with nothing planted" ; status=1 ; \
	    elif grep "error: controller $$controller report differs from the expected one" $$log ; then \
	        echo "self-test bench rejected $$name with nothing planted, as it must" ; \
	    else \
	        cat $$log ; echo "self-test bench failed $$name, but not on its report" ; status=1 ; \
	    fi ; \
	done ; \
	exit $$status

# With CONTROL[4] set, the bench must reject a hub that takes STATUS[10]
# off the pin or keeps it clear, and on the pin check rather than on a build
# or a report.
.PHONY: selftest-faults-hub-fault

selftest-faults-hub-fault:
	@status=0 ; \
	for hub in pin_bist store_bist ; do \
	    out=$(SELFTEST_DIR)_bad_hub/$$hub ; \
	    rm -rf $$out && mkdir -p $$out && cp -r rtl $$out/rtl ; \
	    $(PYTHON) scripts/eco_bad_hub.py $$hub $$out/rtl || { status=1 ; continue ; } ; \
	    log=$$out/fifo_stuck0.log ; \
	    if SELFTEST_WORK_DIR=$$out bash scripts/selftest_faults.sh \
	            --level chip --view rtl --rtl $$out/rtl fifo_stuck0 > $$log 2>&1 ; then \
	        echo "self-test bench passed hub $$hub" ; status=1 ; \
	    elif grep "error: status pin 0 with CONTROL\[4\] set after a failed FIFO test" $$log ; then \
	        echo "self-test bench rejected hub $$hub, as it must" ; \
	    else \
	        cat $$log ; echo "self-test bench failed hub $$hub, but not on the status pin" ; status=1 ; \
	    fi ; \
	done ; \
	exit $$status

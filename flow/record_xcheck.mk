# =============================================================================
# record_xcheck.mk : four-state check of pep_beam record beats
# =============================================================================

.PHONY: record-xcheck record-xcheck-fault

RECORD_XCHECK_DIR ?= build/record_xcheck

# Every record beat of the RTL in Icarus, with both candidates passing
record-xcheck:
	RECORD_XCHECK_DIR=$(RECORD_XCHECK_DIR) bash scripts/record_xcheck.sh

# The check must reject pep_beam mutant 28 on a beat of candidate 1, not on
# a build failure or a time-out.
record-xcheck-fault:
	@log=$(RECORD_XCHECK_DIR)/record_candidate.log ; \
	mkdir -p $(RECORD_XCHECK_DIR) ; \
	if RECORD_XCHECK_DIR=$(RECORD_XCHECK_DIR) bash scripts/record_xcheck.sh --mutant record_candidate > $$log 2>&1 ; then \
	    cat $$log ; echo "record check passed mutant record_candidate" ; exit 1 ; \
	elif grep -q "^RECORD BENCH error at cycle [0-9]*: record [0-9]* beat [0-9]* (candidate 1 " $$log ; then \
	    cat $$log ; echo "record check rejected mutant record_candidate, as it must" ; \
	else \
	    cat $$log ; echo "record check failed on mutant record_candidate, but not on a beat of candidate 1" ; exit 1 ; \
	fi

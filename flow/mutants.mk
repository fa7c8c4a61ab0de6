# =============================================================================
# mutants.mk : self-test mutants against the planted-fault bench
# =============================================================================

.PHONY: mutant-faults mutant-faults-fault

MUTANT_FAULTS_DIR ?= build/mutant_faults

mutant-faults:
	bash scripts/mutant_faults.sh --out $(MUTANT_FAULTS_DIR)

# Copies left unmutated must survive every case, so the script must fail
# and name each of them as a survivor.
mutant-faults-fault:
	@log=$(MUTANT_FAULTS_DIR)_unmutated.log ; \
	mkdir -p $(MUTANT_FAULTS_DIR)_unmutated ; \
	if bash scripts/mutant_faults.sh --out $(MUTANT_FAULTS_DIR)_unmutated --unmutated > $$log 2>&1 ; then \
	    cat $$log ; echo "mutant-faults passed copies without their mutants" ; exit 1 ; \
	fi ; \
	expected=$$(python3 tests/proofs/mutate.py --bench-list | wc -l) ; \
	survivors=$$(grep -c "^FAIL .*: survived every" $$log) ; \
	if [ "$$survivors" -ne "$$expected" ] ; then \
	    cat $$log ; echo "mutant-faults failed, but not on $$expected survivors" ; exit 1 ; \
	fi ; \
	echo "mutant-faults rejected all $$expected copies without their mutants, as it must"

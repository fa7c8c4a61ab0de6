#!/usr/bin/env bash
# =============================================================================
# scripts/ci.sh : the checks that run on every landing
# =============================================================================
set -uo pipefail

jobs="${CI_CORES:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@" ; then
        echo "=== $name: PASS"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Generated bench cases are current
step "bench cases match their generator" \
    make cases

# Function of both levels
step "pep_beam lock, design, bench, coverage, mutants" \
    signoff run signoff/pep_beam.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/signoff/pep_beam.ci
step "pep_chip lock, design, bench, coverage, mutants" \
    signoff run signoff/pep_chip.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/signoff/pep_chip.ci

# CONTROL[4] status mask proof, and its rejection of wrong masks
step "register hub status mask proof" \
    make hub-proof
step "hub proof rejects wrong status masks" \
    make hub-proof-fault

# Four-state reset check, and its rejection of a missing reset
step "four-state reset check" \
    make reset-xcheck
step "reset check rejects a missing reset" \
    make reset-xcheck-fault

# Four-state record beats, and their rejection of pep_beam mutant 28
step "four-state record check" \
    make record-xcheck
step "record check rejects the out-of-range candidate mutant" \
    make record-xcheck-fault

# Flow of the block through global placement
step "pep_beam flow through placement" \
    make beam-place
step "pep_beam early constraints on the placed database" \
    signoff run signoff/pep_beam.toml -j "$jobs" --early build/pep_beam/placed.odb --out build/signoff/pep_beam.early
step "pep_beam floorplan and scan targets" \
    make beam-check
step "floorplan check rejects a turned bank" \
    make beam-check-fault
step "floorplan check rejects missing spare cells" \
    make beam-check-spares-fault

# Top level from its synthesized netlist
step "pep_chip synthesis" \
    make chip-synth BEAM_VIEW_STAGE=3_place
step "pep_chip early constraints on the synthesized netlist" \
    signoff run signoff/pep_chip.toml -j "$jobs" --early build/pep_chip/results/1_2_yosys.v --out build/signoff/pep_chip.early

for name in "${failures[@]}" ; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

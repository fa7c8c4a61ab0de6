#!/usr/bin/env bash
# =============================================================================
# scripts/signoff.sh : rebuild both levels to GDS and run every check
# =============================================================================
set -uo pipefail

jobs="${SIGNOFF_CORES:-8}"
results=()
failed=0

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@" ; then
        results+=("PASS  $name")
    else
        results+=("FAIL  $name")
        failed=$((failed + 1))
    fi
}

# Layouts, the block first, since the top reads its routed views
step "pep_beam to GDS and its views" \
    make beam-final beam-abstract
step "pep_chip to GDS, seal ring and fill" \
    make chip-final chip-gds
step "pad list from the final chip" \
    make pad-list

# The sign-off command on each level; OPEN counts as done here, and its
# pending rows are the next work. The chip's exported netlist and extraction
# come first, because the I/O timing table that the chip's own run compares
# is measured on them.
step "signoff pep_beam" \
    signoff run signoff/pep_beam.toml -j "$jobs" --out build/signoff/pep_beam
step "pep_chip netlist and extraction" \
    signoff run signoff/pep_chip.toml -j "$jobs" --only parasitics --out build/signoff/pep_chip.rc
step "I/O timing table" \
    make io-timing FLAT_CHIP_SIGNOFF=build/signoff/pep_chip.rc
step "signoff pep_chip" \
    signoff run signoff/pep_chip.toml -j "$jobs" --out build/signoff/pep_chip

# The project's own checks on the final layouts
step "scan shift through both chains" \
    make scan-shift SCAN_CHIP_NETLIST=build/pep_chip/results/6_final.v SCAN_BEAM_NETLIST=build/pep_beam/results/6_final.v
step "four-state reset check" \
    make reset-xcheck
step "four-state record check" \
    make record-xcheck
step "flat timing with pads" \
    make flat-timing
step "utilization at the floorplan" \
    make utilization
step "clock skew and insertion delay" \
    make clock-report
step "DC current density" \
    make current-density
step "IO supply current" \
    make io-supply-current
step "pep_beam geometry in the chip GDS" \
    make block-gds-check
step "committed pad list" \
    make pad-list-check
step "committed I/O timing table" \
    make io-timing-check

# Hand-off views, from the final databases and sign-off's extraction
step "hand-off views" \
    make views

for line in "${results[@]}" ; do
    echo "$line"
done
[ "$failed" -eq 0 ]

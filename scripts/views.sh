#!/usr/bin/env bash
# =============================================================================
# views.sh : hand-off views of pep_chip and pep_beam
# =============================================================================
set -uo pipefail

fail() {
    echo "views: ERROR: $1" >&2
    exit 1
}

script_dir="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
cd "$script_dir/.."

build="$(realpath -m "${VIEWS_BUILD:-build}")"
out="$(realpath -m "${VIEWS_DIR:-build/views}")"
signoff_dir="$(realpath -m "${VIEWS_SIGNOFF:-$build/signoff}")"
threads="${VIEWS_THREADS:-2}"

levels="pep_chip pep_beam"
corners="slow typ fast"
declare -A rc_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

missing=()
need() {
    [ -s "$1" ] || missing+=("$1 ($2)")
}

need "$build/pep_chip/results/pep_chip.gds" "chip GDS with seal ring and fill, make chip-gds"
need "$build/pep_chip/results/6_final.odb"  "routed chip, make chip-final"
need "$build/pep_beam/results/6_final.gds"  "pep_beam GDS, make beam-final"
need "$build/pep_beam/results/6_final.odb"  "routed pep_beam, make beam-final"
need "$build/pep_beam/results/pep_beam.lef" "pep_beam abstract, make beam-abstract"
for corner in $corners ; do
    need "$build/pep_beam/results/pep_beam_$corner.lib" "pep_beam $corner view, make beam-abstract"
done

for level in $levels ; do
    for corner in $corners ; do
        need "$signoff_dir/$level/parasitics/${rc_corner[$corner]}.spef" \
            "sign-off extraction, signoff run signoff/$level.toml --out build/signoff/$level"
    done
done

# The SDC files of each mode, as sign-off reads them from its configuration
declare -A sdc
for level in $levels ; do
    modes="$(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as source:
    for mode in tomllib.load(source).get("mode", []):
        print(mode["name"], len(mode["sdc"]), *mode["sdc"])
' "signoff/$level.toml")" || fail "cannot read the modes of signoff/$level.toml"
    [ -n "$modes" ] || fail "signoff/$level.toml names no mode"
    while read -r mode count file ; do
        [ "$count" -eq 1 ] || fail "mode $mode of $level names $count SDC files, one expected"
        sdc[$level.$mode]="$file"
        need "$file" "$level $mode constraints"
    done <<< "$modes"
done
[ -n "${sdc[pep_chip.func]:-}" ] || fail "signoff/pep_chip.toml has no func mode"

if [ "${#missing[@]}" -gt 0 ] ; then
    for item in "${missing[@]}" ; do
        echo "views: missing $item" >&2
    done
    fail "${#missing[@]} inputs missing, no views written"
fi

# -----------------------------------------------------------------------------
# Output folder
# -----------------------------------------------------------------------------

# Only the folders that this script writes are cleared.
rm -rf "$out"/{gds,lef,lib,netlist,spef,sdc,work} "$out/MANIFEST.txt"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc,work}

# One tool session, with its log kept under work/ and its result lines shown
session() {
    local name="$1"
    shift
    local log="$out/work/$name.log"
    local start=$SECONDS
    "$@" > "$log" 2>&1
    local status=$?
    grep '^views: ' "$log"
    if [ "$status" -ne 0 ] || grep -q '^views: ERROR' "$log" ; then
        tail -n 20 "$log" >&2
        fail "$name failed (exit $status), see $log"
    fi
    echo "views: $name done in $((SECONDS - start)) s"
}

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------

cp "$build/pep_chip/results/pep_chip.gds" "$out/gds/pep_chip.gds"
cp "$build/pep_beam/results/6_final.gds"  "$out/gds/pep_beam.gds"
cp "$build/pep_beam/results/pep_beam.lef" "$out/lef/pep_beam.lef"
for corner in $corners ; do
    cp "$build/pep_beam/results/pep_beam_$corner.lib" "$out/lib/pep_beam_$corner.lib"
done

for level in $levels ; do
    for corner in $corners ; do
        cp "$signoff_dir/$level/parasitics/${rc_corner[$corner]}.spef" "$out/spef/${level}_${rc_corner[$corner]}.spef"
    done
done

for key in "${!sdc[@]}" ; do
    cp "${sdc[$key]}" "$out/sdc/${key%.*}_${key#*.}.sdc"
done

# -----------------------------------------------------------------------------
# Netlists and chip abstract
# -----------------------------------------------------------------------------

session netlist_pep_beam env DB="$build/pep_beam/results/6_final.odb" NETLIST_OUT="$out/netlist/pep_beam.v" \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/views_layout.tcl
session netlist_pep_chip env DB="$build/pep_chip/results/6_final.odb" NETLIST_OUT="$out/netlist/pep_chip.v" \
    LEF_OUT="$out/lef/pep_chip.lef" \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/views_layout.tcl

# The chip netlist instantiates pep_beam, whose module follows it.
cat "$out/netlist/pep_chip.v" "$out/netlist/pep_beam.v" > "$out/netlist/pep_chip_flat.v"

# -----------------------------------------------------------------------------
# Chip Liberty, one corner a session
# -----------------------------------------------------------------------------

for corner in $corners ; do
    session "liberty_pep_chip_$corner" env CORNER="$corner" DB="$build/pep_chip/results/6_final.odb" \
        SDC="${sdc[pep_chip.func]}" SPEF="$out/spef/pep_chip_${rc_corner[$corner]}.spef" \
        BEAM_LIB="$out/lib/pep_beam_$corner.lib" LIB_OUT="$out/lib/pep_chip_$corner.lib" WORK_DIR="$out/work" \
        openroad -no_init -no_splash -threads "$threads" -exit scripts/views_timing.tcl
done

# -----------------------------------------------------------------------------
# Read back
# -----------------------------------------------------------------------------

session read_lef env VIEWS_DIR="$out" CHIP_DB="$build/pep_chip/results/6_final.odb" \
    BEAM_DB="$build/pep_beam/results/6_final.odb" \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/views_lef.tcl

for corner in $corners ; do
    session "read_liberty_$corner" env CORNER="$corner" VIEWS_DIR="$out" SDC="${sdc[pep_chip.func]}" \
        SPEF="$out/spef/pep_chip_${rc_corner[$corner]}.spef" \
        sta -no_init -no_splash -threads "$threads" -exit scripts/views_liberty.tcl
done

session read_flat env VIEWS_DIR="$out" \
    sta -no_init -no_splash -threads "$threads" -exit scripts/views_flat.tcl

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

commit="$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
git diff --quiet HEAD 2>/dev/null || commit="$commit with local changes"

{
    echo "Kuantan-PEP hand-off views from $build, repository $commit"
    echo
    printf "%-40s %12s  %s\n" "File" "Bytes" "SHA-256"
    cd "$out"
    find gds lef lib netlist spef sdc -type f | sort | while read -r file ; do
        printf "%-40s %12d  %s\n" "$file" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
    done
} > "$out/MANIFEST.txt" || fail "cannot write $out/MANIFEST.txt"

echo "views: $(($(wc -l < "$out/MANIFEST.txt") - 3)) files in $out, listed in MANIFEST.txt"

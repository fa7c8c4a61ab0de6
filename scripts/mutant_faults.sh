#!/usr/bin/env bash
# =============================================================================
# mutant_faults.sh : self-test mutants against the planted-fault bench
# =============================================================================
set -uo pipefail

usage="usage: scripts/mutant_faults.sh [--out DIR] [--unmutated] [mutant ...]"

out=build/mutant_faults
unmutated=0
mutants=()
while [ $# -gt 0 ] ; do
    case "$1" in
        --out)       out="${2:-}" ; shift 2 ;;
        --unmutated) unmutated=1 ; shift ;;
        -*)          echo "$usage" >&2 ; exit 2 ;;
        *)           mutants+=("$1") ; shift ;;
    esac
done

project_dir="$(cd "$(dirname "$0")/.." && pwd)"
cd "$project_dir" || exit 1
mkdir -p "$out" || exit 1
out="$(cd "$out" && pwd)"

table="$(python3 tests/proofs/mutate.py --bench-list)" || { echo "MUTANT FAULTS FAIL: no mutant table" ; exit 1 ; }
[ ${#mutants[@]} -gt 0 ] || mutants=($(awk '{print $1}' <<< "$table"))

level_of() {
    awk -v name="$1" '$1 == name {print $2}' <<< "$table"
}

status=0

# -----------------------------------------------------------------------------
# Unmutated RTL
# -----------------------------------------------------------------------------
# Every case of each level in use must pass on a plain copy of rtl/, read
# through the same --rtl path as the mutants.
levels=$(for name in "${mutants[@]}" ; do level_of "$name" ; done | sort -u)
for name in "${mutants[@]}" ; do
    [ -n "$(level_of "$name")" ] || { echo "MUTANT FAULTS FAIL: unknown mutant $name" ; exit 2 ; }
done

rm -rf "$out/original"
mkdir -p "$out/original"
cp -r rtl "$out/original/rtl"
for level in $levels ; do
    log="$out/original/$level.log"
    if SELFTEST_WORK_DIR="$out/original" bash scripts/selftest_faults.sh --level "$level" --view rtl \
            --rtl "$out/original/rtl" > "$log" 2>&1 ; then
        echo "PASS unmutated RTL: $(tail -1 "$log")"
    else
        echo "FAIL unmutated RTL, $level bench: $(tail -1 "$log")"
        status=1
    fi
done

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------
# A mutant counts as killed only when its copy compiled and at least one case
# failed on the bench's own summary line. A build or script failure is no kill.
for name in "${mutants[@]}" ; do
    level=$(level_of "$name")
    rm -rf "$out/$name"
    mkdir -p "$out/$name"
    cp -r rtl "$out/$name/rtl"
    if [ "$unmutated" -eq 0 ] ; then
        python3 tests/proofs/mutate.py --apply "$name" --rtl "$out/$name/rtl" || {
            echo "FAIL $name: the mutant no longer matches the RTL" ; status=1 ; continue ; }
    fi

    log="$out/$name/$level.log"
    SELFTEST_WORK_DIR="$out/$name" bash scripts/selftest_faults.sh --level "$level" --view rtl \
        --rtl "$out/$name/rtl" > "$log" 2>&1
    bench_status=$?
    killers=$(sed -n 's/^SELFTEST FAIL: case \([a-z0-9_]*\),.*/\1/p' "$log" | sort -u | tr '\n' ' ' | sed 's/ $//')

    if [ "$bench_status" -eq 0 ] ; then
        echo "FAIL $name: survived every $level case (see $log)"
        status=1
    elif ! grep -q "^SELFTEST $level rtl compiled" "$log" ; then
        echo "FAIL $name: the bench did not compile (see $log)"
        status=1
    elif [ -z "$killers" ] ; then
        echo "FAIL $name: the bench failed, but no case did (see $log)"
        status=1
    else
        echo "PASS $name killed by: $killers"
    fi
done

if [ "$status" -eq 0 ] ; then
    echo "MUTANT FAULTS PASS: ${#mutants[@]} mutants killed"
else
    echo "MUTANT FAULTS FAIL: see $out"
fi
exit "$status"

#!/usr/bin/env bash
# =============================================================================
# record_xcheck.sh : four-state check of pep_beam record beats in Icarus
# =============================================================================
set -uo pipefail

usage="usage: scripts/record_xcheck.sh [--mutant NAME]"
mutant=
case "${1:-}" in
    "")       ;;
    --mutant) mutant="${2:-}" ; [ -n "$mutant" ] || { echo "$usage" >&2 ; exit 2 ; } ;;
    *)        echo "$usage" >&2 ; exit 2 ;;
esac
mode="${mutant:-rtl}"

project_dir="$(cd "$(dirname "$0")/.." && pwd)"
cd "$project_dir" || exit 1
start_time=$(date +%s.%N)

fail() {
    echo "RECORD XCHECK FAIL: $mode, $1"
    exit 1
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in iverilog vvp python3 timeout ; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
kit_files=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
bench=tb/record_xcheck_tb.v
generator=tb/record_xcheck_stimulus.py

rtl_files="$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/pep_beam.json)" \
    || fail "cannot read the file list of designs/pep_beam.json"

for file in "$bench" "$generator" tests/proofs/mutate.py $rtl_files "${kit_files[@]}" ; do
    [ -f "$file" ] || fail "missing file $file"
done

work_dir="${RECORD_XCHECK_DIR:-build/record_xcheck}/$mode"
rm -rf "$work_dir"
mkdir -p "$work_dir" || fail "cannot create $work_dir"

# -----------------------------------------------------------------------------
# RTL copy, mutated on request
# -----------------------------------------------------------------------------
# The unmutated run reads the same kind of copy, so both take one path.
cp -r rtl "$work_dir/rtl" || fail "cannot copy rtl/"
if [ -n "$mutant" ] ; then
    python3 tests/proofs/mutate.py --four-state "$mutant" --rtl "$work_dir/rtl" \
        || fail "mutant $mutant not applied"
    diff -u rtl "$work_dir/rtl" > "$work_dir/mutant.diff"
    [ $? -eq 1 ] || fail "mutant $mutant left the RTL unchanged"
    echo "RECORD XCHECK mutant $mutant:"
    grep '^[-+] ' "$work_dir/mutant.diff"
fi
copy_files=()
for file in $rtl_files ; do
    copy_files+=("$work_dir/rtl/${file#rtl/}")
done

# -----------------------------------------------------------------------------
# Stimulus and expected beats from the reference model
# -----------------------------------------------------------------------------
python3 "$generator" "$work_dir" > "$work_dir/stimulus.log" 2>&1 \
    || { cat "$work_dir/stimulus.log" ; fail "stimulus generator failed" ; }
for file in "$work_dir/record_xcheck.items.hex" "$work_dir/record_xcheck.beats.hex" ; do
    [ -s "$file" ] || fail "missing file $file"
done

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------
# The kit files are read as libraries, so only the cells that the RTL
# instantiates are elaborated. The bench comes first so that its timescale
# also applies to the RTL, which has none of its own.
library_args=()
for file in "${kit_files[@]}" ; do
    library_args+=(-l "$file")
done

iverilog -g2012 -DFUNCTIONAL -s record_xcheck_tb \
    -o "$work_dir/record_xcheck.vvp" \
    "$bench" "${copy_files[@]}" "${library_args[@]}" \
    > "$work_dir/compile.log" 2>&1
compile_status=$?

# The standard-cell file's specify blocks give "sorry: ifnone" notes that
# do not affect a functional simulation, so only other lines are shown.
grep -v "sorry: ifnone with an edge-sensitive path" "$work_dir/compile.log"
[ "$compile_status" -eq 0 ] || fail "compilation failed, see $work_dir/compile.log"

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------
# The bench stops itself at 20,000 cycles, about 1 s of run time. The
# time-out only catches a simulator that hangs.
timeout "${RECORD_XCHECK_TIMEOUT:-60}" vvp -n "$work_dir/record_xcheck.vvp" \
    "+items=$work_dir/record_xcheck.items.hex" "+beats=$work_dir/record_xcheck.beats.hex" \
    > "$work_dir/simulation.log" 2>&1
simulation_status=$?
grep "^RECORD BENCH" "$work_dir/simulation.log"
[ "$simulation_status" -eq 0 ] || fail "simulation ended with status $simulation_status, see $work_dir/simulation.log"

summary="$(grep "^RECORD BENCH \(PASS\|FAIL\):" "$work_dir/simulation.log")" \
    || fail "no summary line, see $work_dir/simulation.log"
[ "$(wc -l <<< "$summary")" -eq 1 ] || fail "more than one summary line, see $work_dir/simulation.log"
seconds=$(awk -v start="$start_time" -v end="$(date +%s.%N)" 'BEGIN {printf "%.1f", end - start}')
case "$summary" in
    "RECORD BENCH PASS:"*) echo "RECORD XCHECK PASS: $mode, ${summary#RECORD BENCH PASS: }, $seconds s" ;;
    *)                     fail "${summary#RECORD BENCH FAIL: }, $seconds s" ;;
esac

#!/usr/bin/env bash
# =============================================================================
# selftest_faults.sh : memory self-test runs with planted SRAM faults
# =============================================================================
set -uo pipefail

usage="usage: scripts/selftest_faults.sh --level chip|beam --view rtl|synth|final [--unplanted] [--rtl DIR] [case ...]"

level=""
view=""
unplanted=0
rtl_dir=""
cases=()
while [ $# -gt 0 ] ; do
    case "$1" in
        --level)     level="${2:-}" ; shift 2 ;;
        --view)      view="${2:-}" ; shift 2 ;;
        --unplanted) unplanted=1 ; shift ;;
        --rtl)       rtl_dir="${2:-}" ; shift 2 ;;
        -*)          echo "$usage" >&2 ; exit 2 ;;
        *)           cases+=("$1") ; shift ;;
    esac
done

project_dir="$(cd "$(dirname "$0")/.." && pwd)"
cd "$project_dir" || exit 1

fail() {
    echo "SELFTEST FAIL: $level $view, $1"
    exit 1
}

case "$level" in
    chip) top_define=() ;                  design=designs/pep_chip.json
          default_cases=(none fifo_stuck0 fifo_stuck1 fifo_transition fifo_alias fifo_coupling
                         fifo_open_address fifo_pattern fifo_word_coupling fifo_stuck_pair
                         fifo_first_in_time fifo_stopped_clock fifo_refused bank_stuck_chip
                         fifo_last_reads fifo_abort_bits) ;;
    beam) top_define=(-DBEAM_TOP) ;        design=designs/pep_beam.json
          default_cases=(none bank_stuck0 bank_stuck1 bank_transition bank_alias bank_coupling
                         bank_read_a bank_read_b bank_write_b bank_open_address bank_pattern
                         bank_word_coupling bank_first_in_time) ;;
    *)    echo "$usage" >&2 ; exit 2 ;;
esac
[ ${#cases[@]} -gt 0 ] || cases=("${default_cases[@]}")

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp      > /dev/null || fail "vvp not found"

chip_netlist="${SELFTEST_CHIP_NETLIST:-}"
beam_netlist="${SELFTEST_BEAM_NETLIST:-}"
case "$view" in
    rtl)
        design_files="$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")" \
            || fail "cannot read the file list of $design"
        # --rtl reads the same modules from another folder
        [ -z "$rtl_dir" ] || design_files="$(echo "$design_files" | sed "s|^rtl/|$rtl_dir/|")"
        view_define=() ;;
    synth|final)
        [ -n "$beam_netlist" ] || fail "SELFTEST_BEAM_NETLIST is not set"
        design_files="$beam_netlist"
        if [ "$level" = chip ] ; then
            [ -n "$chip_netlist" ] || fail "SELFTEST_CHIP_NETLIST is not set"
            design_files="$chip_netlist $beam_netlist"
        fi
        view_define=(-DNETLIST_${view^^}) ;;
    *)
        echo "$usage" >&2 ; exit 2 ;;
esac

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
kit_files=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
bench=tb/pep_selftest_faults_tb.sv

for file in "$bench" $design_files "${kit_files[@]}" ; do
    [ -f "$file" ] || fail "missing file $file"
done

work_dir="${SELFTEST_WORK_DIR:-build/selftest_faults}/$level-$view"
mkdir -p "$work_dir" || fail "cannot create $work_dir"

# The final netlist places bond pads, which have no model in the kit
extra_files=()
if [ "$view" = final ] ; then
    printf 'module bondpad_70x70 (input wire pad);\nendmodule\n' > "$work_dir/bondpad.v"
    extra_files+=("$work_dir/bondpad.v")
fi

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------
# The kit files are read as libraries, so only the cells in use are
# elaborated. The bench comes first so that its timescale applies to the
# design, which has none of its own.
library_args=()
for file in "${kit_files[@]}" ; do
    library_args+=(-l "$file")
done

compile_start=$SECONDS
iverilog -g2012 -DFUNCTIONAL "${top_define[@]}" "${view_define[@]}" -s pep_selftest_faults_tb \
    -o "$work_dir/bench.vvp" \
    "$bench" $design_files "${extra_files[@]}" "${library_args[@]}" \
    > "$work_dir/compile.log" 2>&1
compile_status=$?

# The standard-cell file's specify blocks give notes that do not affect a
# functional simulation
grep -v "sorry: ifnone with an edge-sensitive path" "$work_dir/compile.log" | head -40
[ "$compile_status" -eq 0 ] || fail "compilation failed, see $work_dir/compile.log"
echo "SELFTEST $level $view compiled in $((SECONDS - compile_start)) s"

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------
jobs="${SELFTEST_JOBS:-4}"
plusargs=()
[ "$unplanted" -eq 1 ] && plusargs+=(+unplanted)

run_case() {
    local name="$1"
    local log="$work_dir/$name.log"
    local start=$SECONDS
    timeout "${SELFTEST_TIMEOUT:-1800}" vvp -n "$work_dir/bench.vvp" +case="$name" "${plusargs[@]}" > "$log" 2>&1
    echo "$? $((SECONDS - start))" > "$work_dir/$name.status"
}

for name in "${cases[@]}" ; do
    rm -f "$work_dir/$name.status" "$work_dir/$name.log"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ] ; do
        wait -n
    done
    run_case "$name" &
done
wait

status=0
for name in "${cases[@]}" ; do
    log="$work_dir/$name.log"
    read -r exit_status seconds < "$work_dir/$name.status"
    grep "^SELFTEST\|error:" "$log" | head -20
    if [ "$exit_status" -ne 0 ] ; then
        echo "SELFTEST FAIL: case $name, simulation ended with status $exit_status, see $log"
        status=1
    elif ! grep -q "^SELFTEST PASS: case $name$" "$log" ; then
        grep -q "^SELFTEST FAIL:" "$log" || echo "SELFTEST FAIL: case $name, no summary line, see $log"
        status=1
    fi
    echo "SELFTEST case $name: $level $view, $seconds s"
done

if [ "$status" -eq 0 ] ; then
    echo "SELFTEST PASS: $level $view, ${#cases[@]} cases"
else
    echo "SELFTEST FAIL: $level $view, see $work_dir"
fi
exit "$status"

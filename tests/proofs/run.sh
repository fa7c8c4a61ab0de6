#!/bin/sh
# =============================================================================
# run.sh : mutant proofs, each mutated module against the RTL
# =============================================================================
# Usage: tests/proofs/run.sh [--bad] [--rtl DIR] OUTDIR [PROOF...]
# With --bad every proof takes a change that shows at its outputs instead
# of its mutant, and must fail. --rtl reads the modules from another folder,
# such as a release's rtl/ taken with git archive.
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
bad=
while [ $# -gt 0 ]; do
    case $1 in
        --bad) bad=--bad; shift ;;
        --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
        *)     break ;;
    esac
done
out=${1:?output folder}
shift
mkdir -p "$out"
out=$(cd "$out" && pwd)
proofs=${*:-$(cd "$here" && ls *.sby | sed 's/\.sby$//')}

python3 "$here/mutate.py" "$out" $bad --rtl "$rtl"

status=0
for proof in $proofs; do
    config="$out/$proof.sby"
    if [ -n "$bad" ]; then
        sed 's/^read_verilog -formal/read_verilog -DBAD -formal/' "$here/$proof.sby" > "$config"
    else
        cp "$here/$proof.sby" "$config"
    fi
    {
        echo
        echo "[files]"
        for file in $(grep '^read_verilog' "$here/$proof.sby" | awk '{print $NF}' | sort -u); do
            case $file in
                *_mutant.v) echo "$out/$file" ;;
                *)          if [ -f "$here/$file" ]; then echo "$here/$file"; else echo "$rtl/$file"; fi ;;
            esac
        done
    } >> "$config"
    sby -f -d "$out/$proof" "$config" > "$out/$proof.log" 2>&1 || true
    result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$proof.log")
    if [ -z "$bad" ] && [ "$result" = PASS ]; then
        echo "PASS $proof"
    elif [ -n "$bad" ] && [ "$result" = FAIL ]; then
        echo "PASS $proof fails on its bad change"
    else
        echo "FAIL $proof: ${result:-no result} (see $out/$proof.log)"
        status=1
    fi
done
exit $status

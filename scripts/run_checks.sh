#!/usr/bin/env bash
# usage: scripts/run_checks.sh [BUILD_FOLDER]
# DATABASE and SPEF override the folder's latest, and logs go to CHECKS_DIR (default BUILD_FOLDER/checks).
# POWER_TABLE is the sign-off power check's table of instances (default build/signoff/full/power/instances.tsv).
# SOURCE_DIR holds the rtl/ and scripts/ that the RTL checks run on (default the checkout; for an eco, its patched copy).
set -uo pipefail

cd "$(dirname "$0")/.."

flow_dir=${1:-build/flow/halmstad_xc}
out=${CHECKS_DIR:-$flow_dir/checks}
threads=${THREADS:-4}
mkdir -p "$out"

# the highest stage, and the newest database within it
latest=$(ls -tr "$flow_dir"/[0-9]*.odb 2>/dev/null | awk -F / '{ print $NF + 0 "\t" $0 }' | sort -s -n -k 1,1 | tail -n 1 | cut -f 2)
database=${DATABASE:-$latest}
spef=${SPEF:-}
if [ -z "$spef" ] && [ -n "$database" ] && [ -f "${database%.odb}.spef" ]; then
    spef=${database%.odb}.spef
fi
echo "database ${database:-none}${spef:+, parasitics $spef}"

# the openroad checks read the flow's settings as the Makefile exports them
with_flow_settings() {
    make -s --no-print-directory BUILD_DIR="$flow_dir" --eval "own-check: ; $*" own-check
}
openroad_script="openroad -no_init -no_splash -exit -threads $threads"

passed=0
open=0
failed=0
summary=()

check() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    "$@" 2>&1 | tee "$out/$name.log" | grep -E '^(pass|FAIL|open|info|verdict)'
    local status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ] && grep -q '^open ' "$out/$name.log"; then
        # misses that signoff/pending lists
        open=$((open + 1))
        summary+=("$(printf 'open %-8s %5d s  (%s)' "$name" $((SECONDS - start)) "$out/$name.log")")
    elif [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        summary+=("$(printf 'pass %-8s %5d s' "$name" $((SECONDS - start)))")
    else
        failed=$((failed + 1))
        summary+=("$(printf 'FAIL %-8s %5d s  (%s)' "$name" $((SECONDS - start)) "$out/$name.log")")
    fi
}

export DATABASE=$database SPEF=$spef
WORK=$out/clock check clock with_flow_settings "$openroad_script scripts/check_clock.tcl"
check cells with_flow_settings "$openroad_script scripts/check_cells.tcl"
WORK=$out/scan THREADS=$threads check scan scripts/check_scan.sh "$flow_dir"
source_dir=${SOURCE_DIR:-.}
WORK=$out/reset_x check reset_x scripts/check_reset_x.sh "$source_dir/rtl"
WORK=$out/mutant_proofs check mutants "$source_dir/scripts/prove_mutants.sh"
POWER_TABLE=${POWER_TABLE:-build/signoff/full/power/instances.tsv} WORK=$out/ir \
    check ir with_flow_settings "$openroad_script scripts/check_ir.tcl"

printf '%s\n' "${summary[@]}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]

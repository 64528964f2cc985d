#!/usr/bin/env bash
# usage: scripts/check_reset_x.sh [RTL_FOLDER]
set -uo pipefail

cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${WORK:-build/reset_x}
mkdir -p "$work"

sources=("$rtl"/*.v)
if [ ! -f "${sources[0]}" ]; then
    echo "FAIL rtl: no Verilog file in $rtl"
    echo "verdict: FAIL, the simulation could not run"
    exit 1
fi

if ! iverilog -g2005 -o "$work/reset_x.vvp" -s reset_x_tb tests/reset_x_tb.v "${sources[@]}" \
    tb/models/fakeregfile_128x64.v tests/models/ICGx1_ASAP7_75t_L.v >"$work/compile.log" 2>&1; then
    echo "FAIL compile: iverilog failed ($work/compile.log)"
    echo "verdict: FAIL, the simulation could not run"
    exit 1
fi
if ! vvp -n "$work/reset_x.vvp" ${RUN_NS:+"+run_ns=$RUN_NS"} >"$work/run.log" 2>&1; then
    echo "FAIL run: vvp failed ($work/run.log)"
    echo "verdict: FAIL, the simulation could not run"
    exit 1
fi

grep -E '^(pass|FAIL|info) ' "$work/run.log"
passed=$(grep -c '^pass ' "$work/run.log")
failed=$(grep -c '^FAIL ' "$work/run.log")
signals=9
if [ "$failed" -eq 0 ] && [ "$passed" -eq "$signals" ]; then
    echo "verdict: PASS, no control output unknown after reset"
    exit 0
fi
echo "verdict: FAIL, $failed of $signals outputs unknown after reset"
exit 1

#!/usr/bin/env bash
# usage: scripts/prove_mutants.sh [NAME[=PATCH] ...]
# NAME is one of the proofs below, and PATCH replaces its mutant. Work goes to WORK (default build/mutant_proofs).
set -uo pipefail

caller=$(pwd)
cd "$(dirname "$0")/.."
repo=$(pwd)
proofs=$repo/scripts/mutant_proofs
work=${WORK:-$repo/build/mutant_proofs}
case $work in
    /*) ;;
    *) work=$caller/$work ;;
esac
mkdir -p "$work"
work=$(cd "$work" && pwd)

# surviving mutants of the sign-off draw and the view that each proof compares
declare -A view=(
    [grid_q14_inverted]=grid_timer
    [grid_q5_inverted]=grid_timer
    [count12_parity_bit13]=status_sync
    [word1_no_reset]=scheduler
    [shadow_left_no_reset]=ingress
)
order=(grid_q14_inverted grid_q5_inverted count12_parity_bit13 word1_no_reset shadow_left_no_reset)

requests=("$@")
if [ "${#requests[@]}" -eq 0 ]; then
    requests=("${order[@]}")
fi

for tool in yosys patch; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL tools: $tool is not installed"
        echo "verdict: FAIL, no proof could run"
        exit 1
    fi
done

passed=0
failed=0

# copy of the RTL with the views and the macro model beside it
prepare() {
    local folder=$1
    rm -rf "$folder"
    mkdir -p "$folder"
    cp rtl/*.v "$proofs"/*_view.v tb/models/fakeregfile_128x64.v tests/models/ICGx1_ASAP7_75t_L.v "$folder"/
}

# connections that the views rely on
folder=$work/wiring
prepare "$folder/gold"
if (cd "$folder" && yosys -q -l wiring.log -c "$proofs/wiring.tcl" >/dev/null 2>&1); then
    echo "PASS wiring: the top reads timer_grid[0] alone, and the table read port links only the scheduler and the table macros"
    passed=$((passed + 1))
else
    echo "FAIL wiring: the connections that the views rely on have changed ($folder/wiring.log)"
    failed=$((failed + 1))
fi

for request in "${requests[@]}"; do
    name=${request%%=*}
    patch_file=$proofs/$name.patch
    if [ "$request" != "$name" ]; then
        patch_file=${request#*=}
        case $patch_file in
            /*) ;;
            *) patch_file=$caller/$patch_file ;;
        esac
    fi
    if [ -z "${view[$name]:-}" ]; then
        echo "FAIL $name: no such proof (known: ${order[*]})"
        failed=$((failed + 1))
        continue
    fi

    folder=$work/$name
    prepare "$folder/gold"
    prepare "$folder/gate"
    if ! patch --quiet --fuzz=0 -p2 -d "$folder/gate" -i "$patch_file" >"$folder/patch.log" 2>&1; then
        echo "FAIL $name: $patch_file does not apply to rtl/ ($folder/patch.log)"
        failed=$((failed + 1))
        continue
    fi
    if diff -q -r "$folder/gold" "$folder/gate" >/dev/null; then
        echo "FAIL $name: $patch_file changes nothing"
        failed=$((failed + 1))
        continue
    fi

    start=$SECONDS
    (cd "$folder" && timeout "${PROOF_SECONDS:-3600}" yosys -q -l proof.log -c "$proofs/${view[$name]}.tcl" >/dev/null 2>&1)
    status=$?
    seconds=$((SECONDS - start))
    length=$(grep -o 'Trying induction with length [0-9]*' "$folder/proof.log" 2>/dev/null | tail -n 1 | grep -o '[0-9]*$')
    if [ "$status" -eq 0 ] && grep -q 'Induction step proven: SUCCESS!' "$folder/proof.log"; then
        echo "PASS $name: equivalent from the zero state, induction length ${length:-?}, $seconds s"
        passed=$((passed + 1))
    elif grep -q 'Reached maximum number of time steps' "$folder/proof.log" 2>/dev/null; then
        echo "FAIL $name: undecided, no induction up to length ${length:-?}, $seconds s ($folder/proof.log)"
        failed=$((failed + 1))
    elif grep -q 'model found for base case: FAIL' "$folder/proof.log" 2>/dev/null; then
        step=$(grep -o '^\[base case [0-9]*\]' "$folder/proof.log" | tail -n 1 | grep -o '[0-9]*')
        echo "FAIL $name: an output or a compared register differs at step ${step:-?} from the zero state, $seconds s (inputs in $folder/proof.log)"
        failed=$((failed + 1))
    else
        echo "FAIL $name: the proof did not run to an end (status $status), $seconds s ($folder/proof.log)"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "verdict: PASS, $passed of $passed checks"
    exit 0
fi
echo "verdict: FAIL, $failed of $((passed + failed)) checks failed"
exit 1

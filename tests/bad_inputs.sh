#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR_UNDER_TEST:-build/flow/halmstad_xc}
good=$flow_dir/4_place.odb
out=build/tests/bad_inputs
mkdir -p "$out"
if [ ! -f "$good" ]; then
    echo "no placed database at $good: run make place first" >&2
    exit 1
fi

with_flow_settings() {
    make -s --no-print-directory BUILD_DIR="$flow_dir" --eval "bad-input: ; $*" bad-input
}

openroad_script="openroad -no_init -no_splash -exit -threads 4"
unexpected=0

# Each case builds a bad database or SDC from the good one, runs a check on
# it and expects that check to fail with the named item.
expect_failure() {
    local script=$1 item=$2 log=$out/$3.log
    if with_flow_settings "$openroad_script $script" >"$log" 2>&1; then
        echo "UNEXPECTED PASS  $3: $script accepted the bad input"
        unexpected=$((unexpected + 1))
    elif grep -q "^FAIL $item" "$log"; then
        echo "expected failure $3: $(grep -m1 "^FAIL $item" "$log")"
    else
        echo "UNEXPECTED ERROR $3: $script failed without a FAIL $item line ($log)"
        unexpected=$((unexpected + 1))
    fi
}

doctor() {
    if ! DATABASE=$good BAD_DATABASE=$out/$1.odb FAULT=$1 \
        with_flow_settings "$openroad_script tests/doctor_database.tcl" >"$out/$1.doctor.log" 2>&1; then
        echo "could not build the $1 database ($out/$1.doctor.log)" >&2
        exit 1
    fi
}

# floorplan check
for fault in rotated_macro moved_pin; do
    doctor $fault
done
DATABASE=$out/rotated_macro.odb expect_failure scripts/check_floorplan.tcl orientation rotated_macro
DATABASE=$out/moved_pin.odb expect_failure scripts/check_floorplan.tcl pin_side moved_pin
printf 'aspect          a row for an item that passes\n' >"$out/stale_pending"
DATABASE=$good PENDING=$out/stale_pending expect_failure scripts/check_floorplan.tcl aspect stale_pending_row

# placed-database check
for fault in overlapping_macro floating_supply; do
    doctor $fault
done
DATABASE=$out/overlapping_macro.odb expect_failure scripts/check_placed.tcl macro overlapping_macro
DATABASE=$out/floating_supply.odb expect_failure scripts/check_placed.tcl supply_pins floating_supply

sed 's/g_bank\*\.u_bank\.valid_q\*/g_bank*.u_bank.valid_store_q*/g' constraints/func.sdc >"$out/renamed.sdc"
DATABASE=$good FLOW_SDC=$out/renamed.sdc expect_failure scripts/check_placed.tcl unmatched_names renamed_register

sed '/^set_output_delay .*eg_\*/d' constraints/func.sdc >"$out/no_egress_delay.sdc"
DATABASE=$good FLOW_SDC=$out/no_egress_delay.sdc expect_failure scripts/check_placed.tcl check_setup unconstrained_output

sed '/valid_q/d' constraints/func.sdc >"$out/unbounded_crossing.sdc"
DATABASE=$good FLOW_SDC=$out/unbounded_crossing.sdc expect_failure scripts/check_placed.tcl crossing unbounded_crossing

[ "$unexpected" -eq 0 ]

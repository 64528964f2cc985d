#!/usr/bin/env bash
# usage: tests/check_bad_inputs.sh [BUILD_FOLDER]
set -uo pipefail

cd "$(dirname "$0")/.."

flow_dir=${1:-build/flow/halmstad_xc}
out=${BAD_INPUTS_DIR:-build/tests/check_bad_inputs}
placed=$flow_dir/4_place.odb
tree=${TREE_DATABASE:-$(ls -tr "$flow_dir"/[5-9]*.odb 2>/dev/null | awk -F / '{ print $NF + 0 "\t" $0 }' | sort -s -n -k 1,1 | tail -n 1 | cut -f 2)}
schedule=${SKEW_SCHEDULE:-flow/skew_schedule.tsv}
mkdir -p "$out"

with_flow_settings() {
    make -s --no-print-directory BUILD_DIR="$flow_dir" --eval "bad-input: ; $*" bad-input
}
openroad_script="openroad -no_init -no_splash -exit -threads 4"
unexpected=0

# each case runs one check on a bad input made from a good one and expects
# that check to fail with the named item, on a line that contains the detail
expect_failure() {
    local name=$1 item=$2 detail=$3 log=$out/$1.log
    shift 3
    if "$@" >"$log" 2>&1; then
        echo "UNEXPECTED PASS  $name: the check accepted the bad input ($log)"
        unexpected=$((unexpected + 1))
        return
    fi
    local line
    line=$(awk -v item="$item" -v detail="$detail" \
        '$1 == "FAIL" && ($2 == item || $2 == item ":") && index($0, detail) { print; exit }' "$log")
    if [ -n "$line" ]; then
        echo "expected failure $name: $line"
    else
        echo "UNEXPECTED ERROR $name: no FAIL $item line with '$detail' ($log)"
        unexpected=$((unexpected + 1))
    fi
}

not_run() {
    echo "NOT RUN          $1: $2"
    unexpected=$((unexpected + 1))
}

if [ ! -f "$placed" ]; then
    echo "no placed database at $placed" >&2
    exit 1
fi

# clock tree and skew schedule
DATABASE=$placed ACHIEVED_TABLE=$out/achieved_no_tree.tsv \
    expect_failure clock_no_tree tree "no tree is built" with_flow_settings "$openroad_script scripts/check_clock.tcl"

if [ -z "$tree" ] || [ ! -f "$schedule" ]; then
    not_run clock_schedule "needs a database with the clock tree and $schedule"
else
    # the first entry is asked for 30 ps later than the tree gives it
    awk -F '\t' 'BEGIN { OFS = "\t" }
        /^#/ || NF == 0 { print; next }
        !column { for (i = 1; i <= NF; i++) if ($i == "offset_ps") column = i; print; next }
        !moved { $column += 30; moved = 1 }
        { print }' "$schedule" >"$out/late_schedule.tsv"
    first=$(awk -F '\t' '!/^#/ && NF { if (seen++) { print $1; exit } }' "$schedule")
    : >"$out/no_pending"
    DATABASE=$tree SKEW_SCHEDULE=$out/late_schedule.tsv ACHIEVED_TABLE=$out/achieved_late.tsv PENDING=$out/no_pending \
        expect_failure clock_schedule schedule " $first," with_flow_settings "$openroad_script scripts/check_clock.tcl"

    # a schedule row left standing while every pin meets the schedule, on a
    # schedule asking for the latencies that the database gives
    awk -F '\t' 'BEGIN { OFS = "\t" } !/^#/ && NF && !header { header = 1; print "pattern", "clock", "offset_ps", "intended_ps", "reason"; next }
        !/^#/ && NF { print $1, $2, $6, $5, "achieved" }' "$out/achieved_late.tsv" >"$out/met_schedule.tsv"
    printf 'skew_schedule   a row for a schedule that is met\n' >"$out/stale_pending"
    DATABASE=$tree SKEW_SCHEDULE=$out/met_schedule.tsv ACHIEVED_TABLE=$out/achieved_met.tsv PENDING=$out/stale_pending \
        expect_failure clock_stale_row skew_schedule "must be removed" with_flow_settings "$openroad_script scripts/check_clock.tcl"
fi

# cell census
for fault in slvt_mix hold_share; do
    if ! DATABASE=$placed FAULT=$fault BAD_DATABASE=$out/$fault.odb \
        with_flow_settings "$openroad_script tests/doctor_cells.tcl" >"$out/$fault.doctor.log" 2>&1; then
        echo "could not build the $fault database ($out/$fault.doctor.log)" >&2
        exit 1
    fi
done
DATABASE=$out/slvt_mix.odb expect_failure cells_slvt vt_mix SLVT with_flow_settings "$openroad_script scripts/check_cells.tcl"
DATABASE=$out/hold_share.odb expect_failure cells_hold hold_buffers buffers with_flow_settings "$openroad_script scripts/check_cells.tcl"

# scan flush, with the scan input of one flop tied low
if ! DATABASE=$placed NETLIST=$out/good_netlist.v \
    $openroad_script scripts/scan_netlist.tcl >"$out/netlist.log" 2>&1; then
    echo "could not write the netlist ($out/netlist.log)" >&2
    exit 1
fi
awk '!cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1 } { print }' \
    "$out/good_netlist.v" >"$out/cut_chain.v"
NETLIST=$out/cut_chain.v WORK=$out/scan \
    expect_failure scan_cut_chain chain "bits wrong" scripts/check_scan.sh "$flow_dir"

# unknown outputs, with the interrupt register left without a reset
rm -rf "$out/rtl"
cp -r rtl "$out/rtl"
sed -i -e '/irq_q <= 1.b0;/d' -e 's/irq_q <= |(irq_status_q & irq_enable_q);/irq_q <= irq_q | (|(irq_status_q \& irq_enable_q));/' \
    "$out/rtl/xc_ahb_slave.v"
WORK=$out/reset_x expect_failure reset_x_irq ahb_irq unknown scripts/check_reset_x.sh "$out/rtl"

# static drop, with every instance drawing three times its power
power_table=${POWER_TABLE:-build/signoff/full/power/instances.tsv}
if [ -z "$tree" ] || [ ! -f "$power_table" ]; then
    not_run ir_drop "needs a routed database and the sign-off power table $power_table"
else
    awk -F '\t' 'BEGIN { OFS = "\t" } NR == 1 { print; next } { for (i = 3; i <= NF; i++) $i *= 3; print }' \
        "$power_table" >"$out/tripled_power.tsv"
    DATABASE=$tree POWER_TABLE=$out/tripled_power.tsv WORK=$out/ir \
        expect_failure ir_drop drop/VDD "limit" with_flow_settings "$openroad_script scripts/check_ir.tcl"
fi

[ "$unexpected" -eq 0 ]

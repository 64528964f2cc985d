#!/usr/bin/env bash
# usage: scripts/check_scan.sh [BUILD_FOLDER]
# DATABASE, CHAIN_MAP, NETLIST and WORK override the defaults taken from the folder.
set -uo pipefail

cd "$(dirname "$0")/.."

flow_dir=${1:-build/flow/halmstad_xc}
work=${WORK:-build/scan_flush}
chain_map=${CHAIN_MAP:-$flow_dir/reports/scan_chains.txt}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
macro_models=${MACRO_MODELS:-tb/models/fakeregfile_128x64.v}
threads=${THREADS:-4}
chains=16
mkdir -p "$work"

cannot_run() {
    echo "FAIL $1"
    echo "verdict: FAIL, the scan flush could not run"
    exit 1
}

# netlist
if [ -z "${NETLIST:-}" ]; then
    latest=$(ls -tr "$flow_dir"/[0-9]*.odb 2>/dev/null | awk -F / '{ print $NF + 0 "\t" $0 }' | sort -s -n -k 1,1 | tail -n 1 | cut -f 2)
    database=${DATABASE:-$latest}
    [ -f "$database" ] || cannot_run "database: none in $flow_dir"
    NETLIST=$work/netlist.v
    DATABASE=$database NETLIST=$NETLIST \
        openroad -no_init -no_splash -exit -threads "$threads" scripts/scan_netlist.tcl \
        >"$work/netlist.log" 2>&1 || cannot_run "netlist: write_verilog failed ($work/netlist.log)"
    echo "info database $database"
    grep '^info ' "$work/netlist.log"
fi
[ -s "$NETLIST" ] || cannot_run "netlist: $NETLIST is missing or empty"

# chain lengths
[ -f "$chain_map" ] || cannot_run "chain map: $chain_map not found"
awk -v chains=$chains '
    NR == 1 && $1 == "chain" { next }
    NF < 5 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1; next }
    { length_of[$1] = $3; count++ }
    END {
        for (chain = 0; chain < chains; chain++) {
            if (!(chain in length_of)) { print "chain " chain " missing" > "/dev/stderr"; bad = 1 }
            printf "%x\n", length_of[chain]
        }
        if (count != chains) { print count " chains listed, " chains " expected" > "/dev/stderr"; bad = 1 }
        exit bad
    }' "$chain_map" >"$work/lengths.hex" 2>"$work/lengths.err" \
    || cannot_run "chain map: $(head -n 1 "$work/lengths.err") in $chain_map"

# cell models
# the combinational cells come from the Liberty functions, and the flops and
# clock gates are written here because Liberty leaves the clock gate out
masters=$(awk '/^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ { print $1 }' "$NETLIST" | sort -u)
[ -n "$masters" ] || cannot_run "netlist: no cell instance found in $NETLIST"

flavours=$(printf '%s\n' $masters | sed -n 's/.*_ASAP7_75t_\(L\|R\|SL\)$/\1/p' | sort -u)
liberty=()
for flavour in $flavours; do
    for group in AO OA SIMPLE INVBUF; do
        liberty+=($platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*)
    done
done
{
    for file in "${liberty[@]}"; do
        echo "read_liberty -ignore_miss_func $file"
    done
    echo "write_verilog -noattr $work/cells.v"
} >"$work/cells.ys"
yosys -q -s "$work/cells.ys" >"$work/cells.log" 2>&1 || cannot_run "models: yosys could not read the Liberty files ($work/cells.log)"

# the models have no clock-to-output delay. Verilator settles the whole
# zero-delay clock tree before any flop takes its input, so the next flop of a
# chain still sees the old value
for master in $masters; do
    case $master in
        SDFH*|SDFL*)
            edge=$([[ $master == SDFH* ]] && echo posedge || echo negedge)
            cat <<EOF
module $master (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @($edge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
            ;;
        DFFHQN*|DFFLQN*)
            edge=$([[ $master == DFFH* ]] && echo posedge || echo negedge)
            cat <<EOF
module $master (QN, D, CLK);
    output reg QN;
    input D, CLK;
    always @($edge CLK) QN <= ~D;
endmodule
EOF
            ;;
        DFFASRHQN*)
            cat <<EOF
module $master (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN) QN <= 1'b0;
        else if (!RESETN) QN <= 1'b1;
        else QN <= ~D;
endmodule
EOF
            ;;
        ICG*)
            cat <<EOF
module $master (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;
    always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
    assign GCLK = CLK & enable;
endmodule
EOF
            ;;
    esac
done >"$work/sequential.v"

modeled=$(cat "$work/cells.v" "$work/sequential.v" $macro_models | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
missing=$(comm -23 <(printf '%s\n' $masters) <(printf '%s\n' $modeled | sort -u))
[ -z "$missing" ] || cannot_run "models: none for $(echo $missing)"
echo "info models for $(printf '%s\n' $masters | wc -l) masters"

# simulation
# the C++ is compiled without optimization, because an optimized build of the
# flat netlist ran past half an hour on a single file
rm -rf "$work/obj"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb \
    --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$work/obj" -o scan_flush \
    tests/scan_flush_tb.v "$NETLIST" "$work/cells.v" "$work/sequential.v" $macro_models \
    >"$work/build.log" 2>&1 || cannot_run "simulation: verilator failed ($work/build.log)"
"$work/obj/scan_flush" +chains="$work/lengths.hex" >"$work/run.log" 2>&1 \
    || cannot_run "simulation: run failed ($work/run.log)"

grep -E '^(pass|FAIL) ' "$work/run.log"
passed=$(grep -c '^pass chain ' "$work/run.log")
failed=$(grep -c '^FAIL ' "$work/run.log")
if [ "$passed" -eq "$chains" ] && [ "$failed" -eq 0 ]; then
    echo "verdict: PASS, all $chains chains flush"
    exit 0
fi
echo "verdict: FAIL, $passed of $chains chains flush"
exit 1

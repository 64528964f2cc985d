#!/usr/bin/env bash
# usage: make open-views, or tests/open_views.sh [VIEWS_FOLDER] with the flow's settings in the environment
# Reads the hand-off views as an integrator would and fails on any step that
# cannot read them.
set -uo pipefail

cd "$(dirname "$0")/.."

views=${1:-build/flow/halmstad_xc/views}
out=${OPEN_VIEWS_DIR:-build/tests/open_views}
name=halmstad_xc
mkdir -p "$out"
failed=0

for setting in TECH_LEF STD_LEFS STD_LIBS CTS_LIBS_SS MACRO_LIB; do
    if [ -z "${!setting:-}" ]; then
        echo "FAIL settings: $setting is not set (run it as make open-views)"
        exit 1
    fi
done

step() {
    local label=$1
    shift
    if "$@" >"$out/$label.log" 2>&1; then
        echo "pass $label"
    else
        echo "FAIL $label ($out/$label.log)"
        failed=$((failed + 1))
    fi
}

for file in $name.gds $name.lef $name.v ${name}_SS.lib ${name}_FF.lib ${name}_SS.spef ${name}_FF.spef ${name}_func.sdc ${name}_shift.sdc; do
    if [ ! -s "$views/$file" ]; then
        echo "FAIL missing $views/$file"
        failed=$((failed + 1))
    fi
done
if [ "$failed" -ne 0 ]; then
    exit 1
fi

# a chip top that only instantiates the block, from the netlist's port list
python3 - "$views/$name.v" "$out/chip_top.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r'module\s+halmstad_xc\s*\((.*?)\);(.*?)endmodule', text, re.S)
if not module:
    sys.exit('no module halmstad_xc in the netlist')
declarations = re.findall(r'^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);', module.group(2), re.M)
if not declarations:
    sys.exit('no port declarations in the netlist')
ports = []
lines = []
for direction, width, names in declarations:
    for port in names.split(','):
        port = port.strip()
        ports.append(port)
        lines.append(f'  {direction} {width or ""} {port};')
with open(sys.argv[2], 'w') as top:
    top.write('module chip_top (' + ', '.join(ports) + ');\n')
    top.write('\n'.join(lines) + '\n')
    top.write('  halmstad_xc u_block (' + ', '.join(f'.{port}({port})' for port in ports) + ');\n')
    top.write('endmodule\n')
print(f'{len(ports)} ports')
PYTHON
[ $? -eq 0 ] || { echo "FAIL chip_top: no port list from $views/$name.v"; exit 1; }

# boundary constraints of the chip top, with the block's port budgets
cat >"$out/chip_top.sdc" <<'SDC'
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_rad -period 2000 [get_ports clk_rad]
create_clock -name hclk -period 4000 [get_ports hclk]
set_input_delay -clock clk_rad -max 800 [get_ports ig_*]
set_input_delay -clock clk_rad -min 100 [get_ports ig_*]
set_output_delay -clock clk_rad -max 900 [get_ports eg_*]
set_output_delay -clock clk_rad -min 0 [get_ports eg_*]
set_input_delay -clock hclk -max 2000 [get_ports -filter "direction == input" ahb_*]
set_input_delay -clock hclk -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay -clock hclk -max 2000 [get_ports -filter "direction == output" ahb_*]
set_output_delay -clock hclk -min 0 [get_ports -filter "direction == output" ahb_*]
set_load 10 [all_outputs]
SDC

# abstract and timing models in OpenROAD, one corner per session
for corner in SS FF; do
    cat >"$out/boundary_$corner.tcl" <<TCL
read_lef $TECH_LEF
foreach lef [list $STD_LEFS] { read_lef \$lef }
read_lef $views/$name.lef
set master [[ord::get_db] findMaster $name]
if {\$master eq "NULL"} { error "the abstract has no macro $name" }
set layers [dict create]
foreach mterm [\$master getMTerms] {
    foreach mpin [\$mterm getMPins] {
        foreach box [\$mpin getGeometry] { dict incr layers "[\$mterm getSigType] [[\$box getTechLayer] getName]" }
    }
}
puts "abstract: [llength [\$master getMTerms]] pins, size [expr {[\$master getWidth] / 1000.0}] x [expr {[\$master getHeight] / 1000.0}] um"
dict for {key count} \$layers { puts "  pin shapes \$key: \$count" }
set obstructions [dict create]
foreach box [\$master getObstructions] { dict incr obstructions [[\$box getTechLayer] getName] }
puts "  obstructions: \$obstructions"
foreach supply {VDD VSS} {
    if {[\$master findMTerm \$supply] eq "NULL"} { error "the abstract has no \$supply pin" }
}
read_liberty $views/${name}_$corner.lib
read_verilog $out/chip_top.v
link_design chip_top
read_sdc $out/chip_top.sdc
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
TCL
    step boundary_$corner openroad -no_init -no_splash -exit "$out/boundary_$corner.tcl"
done

# netlist in Yosys against the cell views
rm -rf "$out/lib"
mkdir -p "$out/lib"
libs=()
for lib in $STD_LIBS $CTS_LIBS_SS $MACRO_LIB; do
    target=$out/lib/$(basename "${lib%.gz}")
    case $lib in
        *.gz) gzip -dc "$lib" >"$target" ;;
        *) cp "$lib" "$target" ;;
    esac
    libs+=("read_liberty -lib $target;")
done
step netlist_yosys yosys -p "${libs[*]} read_verilog $views/$name.v; hierarchy -check -top $name; stat"

for label in boundary_SS boundary_FF; do
    grep -E '^(abstract|  pin shapes|  obstructions|worst slack)' "$out/$label.log" | sed "s/^/$label: /"
done
grep -E 'Number of cells|cells$' "$out/netlist_yosys.log" | tail -n 2 | sed 's/^/netlist_yosys: /'
echo "$failed failed"
[ "$failed" -eq 0 ]

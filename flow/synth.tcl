yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set logic_args {}
foreach lib $::env(LOGIC_LIBS) {
    lappend logic_args -liberty $lib
}
set sequential_args {}
foreach lib $::env(SEQ_LIBS) {
    lappend sequential_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}

# cells and macro as black boxes
foreach lib $::env(STD_LIBS) {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $::env(MACRO_LIB)

foreach file $::env(SYNTH_RTL) {
    read_verilog -defer $file
}
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -noabc
opt -purge
yosys rename -wire

# flops, then logic
dfflibmap {*}$sequential_args {*}$dont_use_args
opt
# abc fails on the sequential library, and needs none of its cells
abc {*}$logic_args {*}$dont_use_args -D $::env(SYNTH_CLOCK_PS) -script $::env(SYNTH_ABC_SCRIPT)
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)

# reports
tee -o $reports/synth_check.txt check -mapped -assert
set stat [tee -q -o $reports/synth_stat.txt -s result.string stat {*}$logic_args {*}$sequential_args]
regexp {(\d+)\s+\S+\s+cells} $stat -> cells
regexp {Chip area for module [^:]*: ([0-9.]+)} $stat -> area
set macros [llength [tee -q -s result.string select -list t:$::env(MACRO_MASTER)]]
set flops [llength [tee -q -s result.string select -list t:DFF*]]
set summary [open $reports/synth_summary.txt w]
puts $summary "cells [expr {$cells - $macros}] and $macros macros (planned $::env(SYNTH_PLANNED_CELLS) after placement)"
puts $summary "flops $flops"
puts $summary "cell area [format %.1f $area] um2"
close $summary

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

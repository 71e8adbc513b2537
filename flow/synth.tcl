# ==============================================================================
#  synth.tcl
#  Yosys synthesis of ppd to the slow corner
# ==============================================================================
yosys -import
package require json
source flow/settings.tcl
file mkdir $build_dir $report_dir

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------
set files    [lsort [glob rtl/*.sv]]
set includes {}
if {[file exists $design_file]} {
    set handle [open $design_file]
    set design [json::json2dict [read $handle]]
    close $handle
    set files [dict get $design files]
    if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
        set includes [dict get $design inc]
    }
}

# Liberty views only: standard cells, the RTL's own clock gates and the SRAMs
# stay black boxes.
set cell_lib [lindex $slow_libs 0]
foreach lib $slow_libs {
    read_liberty -lib $lib
}

set slang_args [list --top $design_top --ignore-assertions]
foreach dir $includes {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $design_top

# ------------------------------------------------------------------------------
#  Generic synthesis
# ------------------------------------------------------------------------------
synth -top $design_top -flatten -noabc
opt_clean -purge

# Flip-flops are named after the register they hold, which equivalence checks
# use to pair them.
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------------------
#  Mapping
# ------------------------------------------------------------------------------
set dont_use {}
foreach cell $synth_dont_use {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# Delay-oriented mapping at the core period. The buffers that ABC adds here are
# removed again at the floorplan, where repair sizes the nets with placement.
set abc_script "+strash;ifraig;dc2;strash;dch,-f;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $constraint_file -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$feedthrough_buffer
check -assert -mapped

# ------------------------------------------------------------------------------
#  Reports and netlist
# ------------------------------------------------------------------------------
set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}
tee -q -o $report_dir/1_synth_stat.txt stat {*}$lib_args
tee -q -o $report_dir/1_synth_stat.json stat -json {*}$lib_args

set handle [open $report_dir/1_synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set top [dict get $stat modules \\$design_top]

set total 0
set buffers 0
set ties 0
set macros 0
dict for {cell count} [dict get $top num_cells_by_type] {
    incr total $count
    if {[string match sg13g2_buf_* $cell]} { incr buffers $count }
    if {[string match sg13g2_tie* $cell]}  { incr ties $count }
    if {[string match RM_IHPSG13_* $cell]} { incr macros $count }
}
set logic [expr {$total - $buffers - $ties}]

set handle [open $report_dir/1_synth_cells.txt w]
puts $handle [format "%-32s %8d" "cells" $total]
puts $handle [format "%-32s %8d" "buffers" $buffers]
puts $handle [format "%-32s %8d" "ties" $ties]
puts $handle [format "%-32s %8d" "macros" $macros]
puts $handle [format "%-32s %8d" "logic cells (no buffers, ties)" $logic]
puts $handle [format "%-32s %12.1f" "cell area um2" [dict get $top area]]
close $handle
puts [exec cat $report_dir/1_synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

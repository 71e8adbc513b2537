# ==============================================================================
#  hold.tcl
#  Hold repair at one corner with its own derates
# ==============================================================================
source flow/settings.tcl
source flow/load.tcl

# The fast session repairs hold unaged; the slow session repairs hold with
# ageing and then setup, which both fast-corner buffers and ageing can break.
set corner $::env(HOLD_CORNER)
set stages {fast {9_cts_setup 9_hold_fast} slow {9_hold_fast 9_cts}}
if {![dict exists $stages $corner]} {
    error "hold.tcl: unknown corner '$corner'"
}
lassign [dict get $stages $corner] input output
load_checkpoint $build_dir/$input.odb 1 $corner
unset_dont_use $hold_delay_cells
estimate_parasitics -placement
write_summary $report_dir/9_hold_${corner}_before.txt

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
if {$corner eq "slow"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}
legalize
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Reports and checkpoint
# ------------------------------------------------------------------------------
global_connect
write_summary $report_dir/9_hold_$corner.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $report_dir/9_hold_${corner}_timing.txt
if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 3 >> $report_dir/9_hold_${corner}_timing.txt
}

write_db $build_dir/$output.odb

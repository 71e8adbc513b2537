# ==============================================================================
#  report_place.tcl
#  Slow-corner timing of the placed design
# ==============================================================================
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/7_place.odb

set ppd_mode func
read_sdc $sdc_file
source flow/rc.tcl
set_kit_rc
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Constraint checks
# ------------------------------------------------------------------------------
# Scan inputs of the swapped flip-flops stay open until the chains are
# stitched; any other unconstrained endpoint fails the stage.
set unconstrained $report_dir/7_place_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained
set floating [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] in {SCD SCE}} {
            dict set floating [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] 1
        }
    }
}
set scan_open 0
set faults {}
set handle [open $unconstrained]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
        continue
    }
    if {[dict exists $floating $name]} {
        incr scan_open
    } else {
        lappend faults $name
    }
}
close $handle
puts "scan inputs awaiting chains: $scan_open"
if {[llength $faults]} {
    puts [join [lrange $faults 0 49] \n]
    error "[llength $faults] unconstrained endpoints"
}

# ------------------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------------------
set timing $report_dir/7_place_timing.txt
report_worst_slack -max -digits 3                                   >  $timing
report_tns -max -digits 3                                           >> $timing
report_worst_slack -min -digits 3                                   >> $timing
report_tns -min -digits 3                                           >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3                     >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $timing
# macro reads, from each macro's read data to its capture register
dict for {master read_pins} $capture_pins {
    foreach macro [get_cells -filter "ref_name == $master"] {
        report_checks -path_delay max -through [get_pins -of_objects $macro -filter "name =~ $read_pins"] \
            -format end                                             >> $timing
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set summary $report_dir/7_place_summary.txt
set handle [open $summary w]
puts $handle [format "%-24s %10.3f" "setup wns ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-24s %10.3f" "setup tns ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-24s %10.3f" "hold wns ns"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%-24s %10.3f" "hold tns ns"  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle [format "%-24s %10d"   "slew violations" [sta::max_slew_violation_count]]
puts $handle [format "%-24s %10d"   "cap violations"  [sta::max_capacitance_violation_count]]
puts $handle [format "%-24s %10d"   "fanout violations" [sta::max_fanout_violation_count]]
close $handle
puts [exec cat $summary]
report_design_area

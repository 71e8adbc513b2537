# ==============================================================================
#  load.tcl
#  Reads a back-end checkpoint at both corners
# ==============================================================================

# Back-end stages time the slow corner for setup and the fast corner for
# hold in one session, with the SDC of mode flow. The SDC's derates follow
# one role, the slow one in a session with both corners, so the late derate
# of the slow role (ageing) then applies at the fast corner too. A session
# that loads one corner alone gets that corner's own derates, as sign-off
# reads them; hold repair uses such sessions.
# Wire and via parasitics are the kit's, by corner.
source flow/rc.tcl

proc load_checkpoint {database {propagated 0} {corners {slow fast}}} {
    global tech_lef cell_lef sram_lefs slow_libs fast_libs sdc_file platform_dir
    global signal_min_layer signal_max_layer clock_min_layer clock_max_layer synth_dont_use

    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }

    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database

    set ::ppd_mode flow
    set ::ppd_role [lindex $corners 0]
    set ::clock_tree_built $propagated
    read_sdc $sdc_file
    set_kit_rc $corners
    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
    set_dont_use $synth_dont_use
}

# Legal placement. A cell in a corner of the core can find no site within
# the legalizer's default search although one lies a few rows away (ppd_lane,
# run r16), so a level may widen the search.
proc legalize {} {
    global legalize_displacement
    if {[llength $legalize_displacement]} {
        detailed_placement -max_displacement $legalize_displacement
    } else {
        detailed_placement
    }
}

# Worst slack, total negative slack and design-rule counts, in one table.
# The fanout count is left to sign-off: after global routing OpenSTA's
# fanout check crashes on this design (signal 11 in CheckFanouts).
proc write_summary {file} {
    set handle [open $file w]
    puts $handle [format "%-24s %10.3f" "setup wns ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $handle [format "%-24s %10.3f" "setup tns ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $handle [format "%-24s %10.3f" "hold wns ns"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $handle [format "%-24s %10.3f" "hold tns ns"  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $handle [format "%-24s %10d"   "slew violations"   [sta::max_slew_violation_count]]
    puts $handle [format "%-24s %10d"   "cap violations"    [sta::max_capacitance_violation_count]]
    puts $handle [format "%-24s %10d"   "instances" [llength [[ord::get_db_block] getInsts]]]
    close $handle
    puts [exec cat $file]
}

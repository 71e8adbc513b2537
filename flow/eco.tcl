# ==============================================================================
#  eco.tcl
#  Repair on routed parasitics, rerouted incrementally
# ==============================================================================
source flow/settings.tcl
source flow/load.tcl
source flow/trunk_hold.tcl
source flow/pin_access.tcl
load_checkpoint $build_dir/11_route.odb 1

set block  [ord::get_db_block]
set trunks [trunk_nets]
set table  $report_dir/11_eco_rounds.txt
hold_trunks $trunks

# Routed slews need no allowance for routing any more; the hold margin is
# the one that left nothing at sign-off on this kit.
set eco_rounds             3
set eco_slew_margin        10
set eco_hold_margin        0.03
set eco_setup_moves        sizeup,swap,buffer
set eco_slew_buffer        sg13g2_buf_4
set eco_buffers            0

# ------------------------------------------------------------------------------
#  Procedures
# ------------------------------------------------------------------------------
# Extraction rewrites the wires that it reads and drops the router's
# patches, which the next detailed route then rejects (DRT-1010), so each
# round is extracted from a copy of the database in a session of its own.
# The trunks are held through the whole stage and attached only for that
# copy: an unheld trunk lost its wires between two rounds. The placement
# estimates stand for the nets that a repair adds, which the extraction
# does not know. Each corner reads its copy of the extraction, as sign-off
# does. The slow
# role's derates (ageing) stand for slew, capacitance and setup, the fast
# role's (unaged) for hold.
proc read_routed_parasitics {name} {
    global build_dir trunks
    set spef $build_dir/$name.spef
    release_trunks $trunks
    write_db $build_dir/$name.odb
    hold_trunks $trunks
    exec env EXTRACT_INPUT=$build_dir/$name.odb EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -exit flow/extract_db.tcl >& $build_dir/$name.log
    file delete $build_dir/$name.odb
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

proc set_role {role_name} {
    global sdc_file
    set ::ppd_role $role_name
    set role $role_name
    source constraints/ppd_longlife.sdc
}

# Misses of a round: slew and capacitance pins at the slow role, setup at
# slow, hold at fast unaged.
proc measure {} {
    set_role slow
    set figures [dict create \
        slew      [sta::max_slew_violation_count] \
        cap       [sta::max_capacitance_violation_count] \
        setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    set_role fast
    dict set figures hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    dict set figures hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set_role slow
    return $figures
}

proc misses {figures} {
    set count [expr {[dict get $figures slew] + [dict get $figures cap]}]
    if {[dict get $figures setup_wns] < 0} {
        incr count
    }
    if {[dict get $figures hold_wns] < 0} {
        incr count
    }
    return $count
}

proc table_line {handle label figures changed rerouted} {
    set line [format "%-8s %6d %6d %9.3f %9.3f %9.3f %9.3f %8s %8s" $label \
        [dict get $figures slew] [dict get $figures cap] \
        [dict get $figures setup_wns] [dict get $figures setup_tns] \
        [dict get $figures hold_wns] [dict get $figures hold_tns] $changed $rerouted]
    puts $handle $line
    flush $handle
    puts "eco: $line"
}

# Drivers of the nets that the extraction reads over the slew limit.
# Repair judges a net that it touches on placement estimates, which read
# some of these detoured nets as clean, so a driver that repair leaves as
# it was is sized up one step afterwards, or buffered where it is the
# largest of its family.
proc slew_drivers {file} {
    set block [ord::get_db_block]
    report_check_types -max_slew -violators > $file
    set drivers [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            error "eco.tcl: instance $inst_name of the slew report not found"
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                dict set drivers [$net getName] [list [$driver getName] [[$driver getMaster] getName] \
                    [llength [$net getITerms]]]
            }
        }
    }
    close $handle
    return $drivers
}

proc size_up_drivers {drivers} {
    set block [ord::get_db_block]
    set sized 0
    dict for {net_name entry} $drivers {
        lassign $entry driver_name master_name loads
        set net    [$block findNet $net_name]
        set driver [$block findInst $driver_name]
        if {$net eq "NULL" || $driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set on_trunk 0
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getNet] in $::trunks} {
                set on_trunk 1
            }
        }
        if {$on_trunk} {
            continue
        }
        if {[[$driver getMaster] getName] ne $master_name || [llength [$net getITerms]] != $loads} {
            continue
        }
        if {![regexp {^(.*)_([0-9]+)$} $master_name -> family size]} {
            continue
        }
        set larger_master ""
        foreach larger {2 4 8 16} {
            if {$larger <= $size} {
                continue
            }
            set master [[ord::get_db] findMaster ${family}_$larger]
            if {$master ne "NULL"} {
                set larger_master $master
                break
            }
        }
        if {$larger_master ne ""} {
            $driver swapMaster $larger_master
            incr sized
            puts "eco: $driver_name sized up from $master_name to [$larger_master getName] on $net_name"
            continue
        }
        # The largest of its family (run r09: a clock gate's enable behind
        # sg13g2_nor2_2) gets a buffer beside it that drives the net.
        lassign [$driver getLocation] x y
        incr ::eco_buffers
        insert_buffer -net [get_nets $net_name] -buffer_cell $::eco_slew_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_slew_buf_$::eco_buffers -net_name eco_slew_net_$::eco_buffers
        incr sized
        puts "eco: $driver_name ($master_name, the largest of its family) buffered by $::eco_slew_buffer on $net_name"
    }
    return $sized
}

# Master, place, status and the net on every pin: resizing, legalization,
# buffering and pin swaps each change one of them.
proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] $nets]
    }
    return $state
}

# ------------------------------------------------------------------------------
#  Rounds
# ------------------------------------------------------------------------------
# A round repairs slew and capacitance, then setup, then hold, legalizes the
# new and resized cells alone, reroutes their nets and is judged on a new
# extraction. The rounds stop when one finds nothing to repair, or when one
# leaves more misses than it found.
set handle [open $table w]
puts $handle [format "%-8s %6s %6s %9s %9s %9s %9s %8s %8s" round slews caps \
    "setup ns" "tns ns" "hold ns" "tns ns" changed rerouted]

read_routed_parasitics 11_eco_0
set figures [measure]
table_line $handle before $figures - -
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report_dir/11_eco_before_drv.txt

for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[misses $figures] == 0} {
        puts "eco: round $round finds nothing to repair"
        break
    }
    set before [instance_state]

    global_route -start_incremental
    set_role slow
    set drivers [slew_drivers $report_dir/11_eco_slew_$round.txt]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    size_up_drivers $drivers
    repair_timing -setup -setup_margin $setup_margin -sequence $eco_setup_moves -skip_last_gasp
    set_role fast
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -allow_setup_violations
    set_dont_use $hold_delay_cells
    set_role slow

    # Only new and resized cells move in legalization.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 3]
        }
    }

    # Nets of changed, moved or reconnected cells lose their wires and are
    # routed again.
    set after   [instance_state]
    set reroute [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [dict get $after $name] master x y status nets
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] old_master old_x old_y old_status old_nets
        } else {
            lassign {} old_master old_x old_y old_status
            set old_nets [lrepeat [llength $nets] ""]
        }
        set moved [expr {$master ne $old_master || $x != $old_x || $y != $old_y}]
        foreach net_name $nets old_name $old_nets {
            if {!$moved && $net_name eq $old_name} {
                continue
            }
            foreach touched [list $net_name $old_name] {
                if {$touched eq ""} {
                    continue
                }
                set net [$block findNet $touched]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$net in $trunks} {
                    error "eco.tcl: changed cell $name sits on trunk $touched"
                }
                dict set reroute $touched $net
            }
        }
    }
    dict for {name net} $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/11_eco_congestion_$round.rpt

    clear_pin_access
    detailed_route \
        -droute_end_iter $route_end_iteration \
        -output_drc $report_dir/11_eco_drc.rpt \
        -or_seed 42 \
        -verbose 1
    if {[check_antennas]} {
        repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
        clear_pin_access
        detailed_route \
            -droute_end_iter $route_end_iteration \
            -output_drc $report_dir/11_eco_drc.rpt \
            -or_seed 42 \
            -verbose 1
    }

    set previous $figures
    read_routed_parasitics 11_eco_$round
    set figures [measure]
    table_line $handle "round $round" $figures [llength $changed] [dict size $reroute]
    if {[misses $figures] > [misses $previous]} {
        puts "eco: round $round leaves more misses than it found, the rounds stop"
        break
    }
}
close $handle
release_trunks $trunks

# The held trunks' copies count as blockages to the placement check, which
# therefore runs once they are gone.
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports and checkpoint
# ------------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report_dir/11_eco_drv.txt
check_antennas -report_file $report_dir/11_eco_antennas.txt
puts [exec cat $table]

global_connect
write_db $build_dir/11_eco.odb

# ==============================================================================
#  trunk_antennas.tcl
#  Antenna diodes on the clock trunks, routed with the trunks alone
# ==============================================================================
source flow/settings.tcl
source flow/load.tcl
source flow/trunk_hold.tcl
source flow/pin_access.tcl
load_checkpoint $build_dir/10_trunks_pass.odb 1

# The full route holds the trunks, so its antenna rounds never see them, and
# the global route's repair judged them at the layer's minimum width: run
# r09 left one trunk at a ratio of 207.03 on Metal4 (limit 200) at twice
# that width. Diodes therefore go in here, where the trunks alone are
# routed, and are routed with the trunks as in the trunk pass. The router's
# second pass in the trunk pass's own session crashed at its end (double
# free), so this runs in a session of its own.
set block  [ord::get_db_block]
set trunks [trunk_nets]
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        error "trunk_antennas.tcl: net [$net getName] is routed in the trunk pass's database"
    }
    $net setSpecial
    lappend others $net
}
puts "trunk antennas: [llength $trunks] trunks, [llength $others] nets set aside"

set rounds 0
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas]
    puts "trunk antennas: round $round finds $violations nets over the rule"
    if {$violations == 0} {
        break
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    # Only the trunks that got a diode are routed again, from scratch, with
    # every other trunk held: a detailed route over the routed trunks wrote
    # back wires that the extraction reads as open (run r10: 429 trunks
    # with partial parasitics, none after the trunk pass).
    set repaired [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net in $trunks} {
                dict set repaired [$net getName] $net
            }
        }
    }
    if {[dict size $repaired] == 0} {
        error "trunk_antennas.tcl: repair put no diode on a trunk"
    }
    set held {}
    foreach net $trunks {
        if {![dict exists $repaired [$net getName]]} {
            lappend held $net
        }
    }
    # Holding a trunk clears its guides, so they are kept for a retry.
    set guides [dict create]
    foreach net $held {
        dict set guides [$net getName] [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm]
        }]
    }
    hold_trunks $held
    dict for {name net} $repaired {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "trunk antennas: $name routed again with its diodes"
    }
    # Diodes are new cells: their pins need access points, and the other
    # nets that they sit beside keep their global routes in the guide file.
    # A held trunk can cover the only access to a diode or gate pin of a
    # trunk that is routed again (run r21: one short on Metal4 that 64
    # iterations left), so a held trunk that the route leaves in a
    # violation gets its guides back and is routed again with the others,
    # in up to two more attempts.
    set routed [dict values $repaired]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        file delete $report_dir/10_trunk_antennas_drc.rpt
        clear_pin_access
        set_routing_layers -signal $clock_min_layer-$clock_max_layer -clock $clock_min_layer-$clock_max_layer
        detailed_route \
            -droute_end_iter $route_end_iteration \
            -output_drc $report_dir/10_trunk_antennas_drc.rpt \
            -or_seed 42 \
            -verbose 1
        set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
        release_trunks $held
        if {![file exists $report_dir/10_trunk_antennas_drc.rpt]} {
            error "trunk_antennas.tcl: the diode route wrote no report"
        }
        if {[file size $report_dir/10_trunk_antennas_drc.rpt] == 0 || $attempt == 3} {
            break
        }

        set names [dict create]
        set report [open $report_dir/10_trunk_antennas_drc.rpt]
        foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
            dict set names $name 1
        }
        close $report
        set blocking {}
        foreach net $held {
            if {[dict exists $names [$net getName]]} {
                lappend blocking $net
            }
        }
        if {[llength $blocking] == 0} {
            break
        }
        foreach net $blocking {
            foreach guide [dict get $guides [$net getName]] {
                lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
                set box [odb::Rect]
                $box init $x0 $y0 $x1 $y1
                set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
                $copy setIsConnectedToTerm $to_term
            }
        }
        set routed [concat $routed $blocking]
        set held [lmap net $held {expr {$net in $blocking ? [continue] : $net}}]
        hold_trunks $held
        foreach net $routed {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "trunk antennas: attempt [expr {$attempt + 1}] routes [llength $routed] trunks with [join [lmap net $blocking {$net getName}] {, }] released"
    }
    incr rounds
}
check_antennas -report_file $report_dir/10_trunk_antennas.txt

foreach net $others {
    $net clearSpecial
}

# ------------------------------------------------------------------------------
#  Checks and checkpoint
# ------------------------------------------------------------------------------
set unrouted {}
foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "trunk_antennas.tcl: [llength $unrouted] trunks without wires: [lrange $unrouted 0 4]"
}
if {$rounds && [file size $report_dir/10_trunk_antennas_drc.rpt] > 0} {
    error "trunk_antennas.tcl: the diode route left violations, see $report_dir/10_trunk_antennas_drc.rpt"
}
check_placement -verbose
puts "trunk antennas: $rounds rounds, every trunk routed"

write_db $build_dir/10_trunks_diodes.odb

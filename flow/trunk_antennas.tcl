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
    # Every trunk is routed again from scratch with the diodes in place, as
    # in the trunk pass. Routing only the trunks that got a diode, with the
    # others held, left one short on Metal4 in run r21 after 64 iterations,
    # where a held trunk covered the diode's access, and a held trunk loses
    # its guides. A detailed route over routed trunks wrote back wires that
    # the extraction read as open (run r10), so the wires go first.
    set repaired 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            incr repaired
        }
    }
    if {$repaired == 0} {
        error "trunk_antennas.tcl: repair put no diode on a trunk"
    }
    foreach net $trunks {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "trunk antennas: $repaired diodes, every trunk routed again"
    # Diodes are new cells: their pins need access points, and the other
    # nets that they sit beside keep their global routes in the guide file.
    clear_pin_access
    set_routing_layers -signal $clock_min_layer-$clock_max_layer -clock $clock_min_layer-$clock_max_layer
    detailed_route \
        -droute_end_iter $route_end_iteration \
        -output_drc $report_dir/10_trunk_antennas_drc.rpt \
        -or_seed 42 \
        -verbose 1
    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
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

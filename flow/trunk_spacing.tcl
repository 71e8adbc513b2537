# ==============================================================================
#  trunk_spacing.tcl
#  Trunks closer than the rule's spacing to another trunk, routed again
# ==============================================================================
source flow/settings.tcl
source flow/load.tcl
source flow/trunk_hold.tcl
source flow/pin_access.tcl
load_checkpoint $build_dir/10_trunks_diodes.odb 1

# The router can hold two wires of the trunk rule to the LEF's spacing:
# run r10's trunk diode round, which routed over every routed trunk, left
# seven trunk segments 0.32 to 0.36 um from another trunk on Metal4 and
# Metal5, against the rule's 0.42 um. The diode round now routes only the
# trunks that get a diode, and on run r10's trunk pass this stage then
# found no pair; it stays as the guard of the rule's spacing. Of
# each such pair one trunk loses its wires and is routed again, alone,
# while every other trunk is held with its copies grown by the rule's
# extra spacing, so that the router keeps the rule's spacing from them.
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set trunks  [trunk_nets]
set rounds  2
set grid    [expr {10 * [$block getDbUnitsPerMicron]}]

array set limit {}
foreach layer_name $clock_ndr_layers {
    set rule [[$block findNonDefaultRule $clock_ndr] getLayerRule [$tech findLayer $layer_name]]
    set limit($layer_name) [$rule getSpacing]
}

# Shapes of every trunk on the rule's layers: {net layer x0 y0 x1 y1 kind},
# kind wire, patch or via.
proc trunk_shapes {nets} {
    global limit
    set shapes {}
    set itr   [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net $nets {
        set name [$net getName]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk_spacing.tcl: trunk $name has no wires"
        }
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via  [$shape getTechVia]
                    set bbox [$via getBBox]
                    foreach box [$via getBoxes] {
                        set layer_name [[$box getTechLayer] getName]
                        if {[info exists limit($layer_name)]} {
                            set dx [expr {[$shape xMin] - [$bbox xMin]}]
                            set dy [expr {[$shape yMin] - [$bbox yMin]}]
                            lappend shapes [list $name $layer_name \
                                [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] via]
                        }
                    }
                    continue
                }
                set layer_name [[$shape getTechLayer] getName]
                if {[info exists limit($layer_name)]} {
                    lappend shapes [list $name $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
                }
            }
        }
        foreach patch [wire_patches $wire] {
            lassign $patch layer_name x0 y0 x1 y1
            if {[info exists limit($layer_name)]} {
                lappend shapes [list $name $layer_name $x0 $y0 $x1 $y1 patch]
            }
        }
    }
    return $shapes
}

# Pairs of trunks with a wire or patch of one closer than the rule's
# spacing to any shape of the other, as the trunk report measures them.
proc close_pairs {nets} {
    global limit grid
    set shapes [trunk_shapes $nets]
    array set cells {}
    set index 0
    foreach shape $shapes {
        lassign $shape name layer_name x0 y0 x1 y1
        for {set column [expr {$x0 / $grid}]} {$column <= $x1 / $grid} {incr column} {
            for {set row [expr {$y0 / $grid}]} {$row <= $y1 / $grid} {incr row} {
                lappend cells($layer_name,$column,$row) $index
            }
        }
        incr index
    }
    set pairs [dict create]
    foreach shape $shapes {
        lassign $shape name layer_name x0 y0 x1 y1 kind
        if {$kind eq "via"} {
            continue
        }
        set reach $limit($layer_name)
        for {set column [expr {($x0 - $reach) / $grid}]} {$column <= ($x1 + $reach) / $grid} {incr column} {
            for {set row [expr {($y0 - $reach) / $grid}]} {$row <= ($y1 + $reach) / $grid} {incr row} {
                if {![info exists cells($layer_name,$column,$row)]} {
                    continue
                }
                foreach other $cells($layer_name,$column,$row) {
                    lassign [lindex $shapes $other] other_name - sx0 sy0 sx1 sy1
                    if {$other_name eq $name} {
                        continue
                    }
                    set dx [expr {max(0, $x0 - $sx1, $sx0 - $x1)}]
                    set dy [expr {max(0, $y0 - $sy1, $sy0 - $y1)}]
                    if {$dx * $dx + $dy * $dy < $reach * $reach} {
                        dict set pairs [lsort [list $name $other_name]] \
                            [format "%s %.3f um at %.2f %.2f" $layer_name \
                                [ord::dbu_to_microns [expr {round(sqrt($dx * $dx + $dy * $dy))}]] \
                                [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
                    }
                }
            }
        }
    }
    return $pairs
}

proc wire_count {net} {
    return [[$net getWire] count]
}

# Every other signal net is set aside, as in the trunk pass.
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        error "trunk_spacing.tcl: net [$net getName] is routed in the trunk stage's database"
    }
    $net setSpecial
    lappend others $net
}

for {set round 1} {$round <= $rounds + 1} {incr round} {
    set pairs [close_pairs $trunks]
    puts "trunk spacing: round $round finds [dict size $pairs] pairs of trunks closer than the rule"
    dict for {pair where} $pairs {
        puts "trunk spacing: [join $pair { and }] $where"
    }
    if {[dict size $pairs] == 0 || $round > $rounds} {
        break
    }
    # Of each pair, the trunk with fewer wire shapes is routed again.
    set again [dict create]
    dict for {pair where} $pairs {
        lassign $pair first second
        set first_net  [$block findNet $first]
        set second_net [$block findNet $second]
        if {[dict exists $again $first] || [dict exists $again $second]} {
            continue
        }
        if {[wire_count $first_net] <= [wire_count $second_net]} {
            dict set again $first $first_net
        } else {
            dict set again $second $second_net
        }
    }
    set held {}
    foreach net $trunks {
        if {![dict exists $again [$net getName]]} {
            lappend held $net
        }
    }
    hold_trunks $held
    dict for {name net} $again {
        odb::dbWire_destroy [$net getWire]
        puts "trunk spacing: $name routed again"
    }
    clear_pin_access
    set_routing_layers -signal $clock_min_layer-$clock_max_layer -clock $clock_min_layer-$clock_max_layer
    detailed_route \
        -droute_end_iter $route_end_iteration \
        -output_drc $report_dir/10_trunk_spacing_drc.rpt \
        -or_seed 42 \
        -verbose 1
    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
    release_trunks $held
    if {[file size $report_dir/10_trunk_spacing_drc.rpt] > 0} {
        error "trunk_spacing.tcl: round $round left violations, see $report_dir/10_trunk_spacing_drc.rpt"
    }
}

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
    error "trunk_spacing.tcl: [llength $unrouted] trunks without wires: [lrange $unrouted 0 4]"
}
# The trunk report judges what is left; a rerouted trunk's antennas are
# counted here and judged by sign-off.
check_antennas -report_file $report_dir/10_trunk_spacing_antennas.txt
puts "trunk spacing: every trunk routed"

write_db $build_dir/10_trunks.odb

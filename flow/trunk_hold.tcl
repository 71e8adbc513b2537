# ==============================================================================
#  trunk_hold.tcl
#  Holds routed clock trunks through later routing
# ==============================================================================

# The detailed router reads regular wiring marked FIXED at the layer's
# default width and can still rip it. A special net it does not route: it
# reads the net's special wires as obstructions. A held trunk is therefore
# marked special and given special wires that copy its routed shapes. The
# router still destroys the wiring of every net when it writes back, so the
# trunk's own wiring is detached from the net while the router runs and
# attached again afterwards. The copies on Metal4 and Metal5 are grown by
# the rule's extra spacing, so that other nets keep the rule's spacing from
# the trunk and not the LEF's. A held trunk's global route goes, since the
# router stops on a special net's guides. Its pins stay regular: the
# router crashed writing access points back to special pins (signal 11 in
# dbITerm::setAccessPoint). The copies include the router's patches: held
# without them, run r09's full route laid other nets over 445 of them.

source flow/wire_patches.tcl

# ------------------------------------------------------------------------------
#  Trunk nets
# ------------------------------------------------------------------------------
proc trunk_nets {} {
    global clock_ndr
    set block [ord::get_db_block]
    set rule  [$block findNonDefaultRule $clock_ndr]
    if {$rule eq "NULL"} {
        error "trunk_hold.tcl: rule $clock_ndr not found"
    }
    set nets {}
    foreach net [$block getNets] {
        set net_rule [$net getNonDefaultRule]
        if {$net_rule ne "NULL" && [$net_rule getName] eq $clock_ndr} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        error "trunk_hold.tcl: no net carries rule $clock_ndr"
    }
    return $nets
}

# Extra spacing of the rule over the LEF's, by layer, in database units.
proc trunk_extra_spacing {} {
    global clock_ndr clock_ndr_layers
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set rule  [$block findNonDefaultRule $clock_ndr]
    set extra [dict create]
    foreach layer_name $clock_ndr_layers {
        set layer      [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            error "trunk_hold.tcl: rule $clock_ndr has no entry for $layer_name"
        }
        dict set extra $layer_name [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    }
    return $extra
}

# ------------------------------------------------------------------------------
#  Hold and release
# ------------------------------------------------------------------------------
set held_wires [dict create]

proc hold_trunks {nets} {
    set extra  [trunk_extra_spacing]
    set shapes  0
    set patches 0
    set itr    [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set piece  [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk_hold.tcl: trunk [$net getName] has no wires to hold"
        }
        if {[llength [$net getSWires]]} {
            error "trunk_hold.tcl: trunk [$net getName] already has special wires"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set point [$piece cget -point]
                    set via   [$shape getTechVia]
                    if {$via eq "NULL"} {
                        error "trunk_hold.tcl: trunk [$net getName] has a block via"
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
                } else {
                    set layer [$shape getTechLayer]
                    set grow  0
                    if {[dict exists $extra [$layer getName]]} {
                        set grow [dict get $extra [$layer getName]]
                    }
                    odb::dbSBox_create $swire $layer \
                        [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] STRIPE
                }
                incr shapes
            }
        }
        # The router's patches at via landings, which the path iterator
        # skips, are held as well.
        foreach patch [wire_patches $wire] {
            lassign $patch layer_name x0 y0 x1 y1
            set grow 0
            if {[dict exists $extra $layer_name]} {
                set grow [dict get $extra $layer_name]
            }
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] \
                [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}] STRIPE
            incr patches
        }
        $net clearGuides
        $net setSpecial
        dict set ::held_wires [$net getName] $wire
        $wire detach
    }
    puts "trunks held: [llength $nets] nets, $shapes shapes, $patches patches"
}

proc release_trunks {nets} {
    set missing {}
    foreach net $nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "trunk_hold.tcl: held trunk [$net getName] came back with wires of its own"
        }
        if {[dict exists $::held_wires [$net getName]]} {
            [dict get $::held_wires [$net getName]] attach $net
            dict unset ::held_wires [$net getName]
        }
        if {[$net getWire] eq "NULL"} {
            lappend missing [$net getName]
        }
    }
    if {[llength $missing]} {
        error "trunk_hold.tcl: [llength $missing] trunks lost their wires: [lrange $missing 0 4]"
    }
    puts "trunks released: [llength $nets] nets, every one with its wires"
}

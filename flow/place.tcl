# ==============================================================================
#  place.tcl
#  Global placement, design repair and legal placement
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
read_db $build_dir/6_pdn.odb

set ppd_mode flow
read_sdc $sdc_file
source flow/rc.tcl
set_kit_rc
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use $synth_dont_use

# ------------------------------------------------------------------------------
#  Channel blockages
# ------------------------------------------------------------------------------
# A channel between two facing macros has no vertical routing over its
# neighbours, so logic that the placer pulls into it must escape through the
# channel's mouth. Soft blockages keep global placement out of the channels;
# the read capture flops are moved in afterwards and legalization may still
# use them for buffers.
set block [ord::get_db_block]
set keepout [expr {int($macro_keepout * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set channels 0
foreach lower $macro_boxes {
    foreach upper $macro_boxes {
        set overlap_left  [expr {max([$lower xMin], [$upper xMin])}]
        set overlap_right [expr {min([$lower xMax], [$upper xMax])}]
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {$overlap_right <= $overlap_left || $gap <= 2 * $keepout} {
            continue
        }
        set between 0
        foreach other $macro_boxes {
            if {[$other yMin] >= [$lower yMax] && [$other yMax] <= [$upper yMin] \
                && [$other xMax] > $overlap_left && [$other xMin] < $overlap_right} {
                set between 1
            }
        }
        if {$between} {
            continue
        }
        set blockage [odb::dbBlockage_create $block $overlap_left [expr {[$lower yMax] + $keepout}] \
            $overlap_right [expr {[$upper yMin] - $keepout}]]
        $blockage setSoft
        incr channels
    }
}
puts "channels under soft blockages: $channels"
if {$channels != $macro_channels} {
    error "place.tcl: expected $macro_channels macro channels, found $channels"
}

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------
# Every switching port gets its own buffer next to the pin.
buffer_ports

# Timing-driven mode keeps none of its trial repairs, so that every read
# capture flip-flop still hangs directly on its macro pin below.
set placement_args [list -density $place_density]
if {$timing_driven} {
    lappend placement_args -timing_driven -keep_resize_below_overflow 0
}
if {$routability_driven} {
    lappend placement_args -routability_driven
}
global_placement {*}$placement_args

# The reg_clk registers and the bridge go into their region by the west pins,
# where their own small tree is built.
source flow/clock_regions.tcl
register_port_region

# ------------------------------------------------------------------------------
#  Port buffers at their pins
# ------------------------------------------------------------------------------
# Global placement pulls a port's buffer towards its loads and leaves the
# port's own net long. Each port buffer goes to the core edge in front of its
# pin, so that the wire beyond the pin is the buffer's own net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {int($port_buffer_inset * [$block getDbUnitsPerMicron])}]
set port_buffers_moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $port_buffer_pattern [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
    [lindex $buffers 0] setLocation $x $y
    incr port_buffers_moved
}
puts "port buffers moved to their pins: $port_buffers_moved"
if {$port_buffers_moved < $port_buffers_expected} {
    error "place.tcl: expected at least $port_buffers_expected port buffers, moved $port_buffers_moved"
}

# ------------------------------------------------------------------------------
#  Read capture beside its macro
# ------------------------------------------------------------------------------
# The window read leaves about 0.8 ns beyond the macro, so each flip-flop that
# B_DOUT drives is moved into the channel in front of its pin before repair.
# The context read feeds the loop's context register in the same way.
set capture_offset [expr {int($capture_distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
set captures_moved 0
foreach macro [[ord::get_db_block] getInsts] {
    set master [[$macro getMaster] getName]
    if {![dict exists $capture_pins $master]} {
        continue
    }
    set read_pins [dict get $capture_pins $master]
    set macro_box [$macro getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {![string match $read_pins [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] > $macro_middle} {
            set y [expr {[$macro_box yMax] + $capture_offset}]
        } else {
            set y [expr {[$macro_box yMin] - $capture_offset}]
        }
        foreach sink [$net getITerms] {
            set flop [$sink getInst]
            if {$flop eq $macro || ![[$flop getMaster] isSequential]} {
                continue
            }
            $flop setLocation $x $y
            $flop setPlacementStatus PLACED
            incr captures_moved
        }
    }
}
puts "read capture flip-flops moved beside their macros: $captures_moved"
if {$captures_moved != $captures_expected} {
    error "place.tcl: expected $captures_expected read capture flip-flops, found $captures_moved"
}

# ------------------------------------------------------------------------------
#  Window macro inputs
# ------------------------------------------------------------------------------
# Write data and addresses fan out to the macros of a lane group in both
# stacks, and the macro pins allow less slew than the logic. Every switching
# input pin of a window macro gets a buffer of its own in front of it, at the
# capture distance, so that repair only distributes each net to those
# buffers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $macro_input_buffer]
set macro_inputs 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $macro_input_masters} {
        continue
    }
    set macro_box [$macro getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set switching 0
        foreach pattern $macro_input_pins {
            if {[string match $pattern $pin]} {
                set switching 1
            }
        }
        if {!$switching} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] > $macro_middle} {
            set y [expr {[$macro_box yMax] + $capture_offset}]
        } else {
            set y [expr {[$macro_box yMin] - $capture_offset}]
        }
        set name "macro_input_$macro_inputs"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set buffered [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr macro_inputs
    }
}
puts "window macro inputs buffered: $macro_inputs"
if {$macro_inputs != $macro_inputs_expected} {
    error "place.tcl: expected $macro_inputs_expected window macro inputs, buffered $macro_inputs"
}

# ------------------------------------------------------------------------------
#  Design repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $repair_margin_pct -cap_margin $repair_margin_pct

# A second pass repairs the nets that the first one created when it split
# high fanout (long branches to the SRAM address pins among them).
repair_design -slew_margin $repair_margin_pct -cap_margin $repair_margin_pct

# Every flip-flop of the kit has a reset pin, so each one without a reset in
# the RTL has its pin tied high; each tied pin gets a tie cell beside it.
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# The resizer leaves one tie cell for every tied pin, about 8,800 here. Tie
# cells within one bin share a keeper, up to the Liberty fanout limit.
proc share_tie_cells {master_name bin_um max_loads} {
    set block [ord::get_db_block]
    set bin [expr {int($bin_um * [$block getDbUnitsPerMicron])}]
    set keepers [dict create]
    set removed 0
    set kept 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
            continue
        }
        set location [$inst getLocation]
        set key [expr {[lindex $location 0] / $bin}],[expr {[lindex $location 1] / $bin}]
        if {[dict exists $keepers $key]} {
            lassign [dict get $keepers $key] keeper_net count
            if {$count < $max_loads} {
                set load [lindex $loads 0]
                $load disconnect
                $load connect $keeper_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                dict set keepers $key [list $keeper_net [expr {$count + 1}]]
                incr removed
                continue
            }
        }
        dict set keepers $key [list $net 1]
        incr kept
    }
    puts "$master_name: $removed tie cells merged into $kept keepers"
}
share_tie_cells [lindex $tie_low 0]  $tie_bin $tie_max_loads
share_tie_cells [lindex $tie_high 0] $tie_bin $tie_max_loads

# ------------------------------------------------------------------------------
#  Legal placement
# ------------------------------------------------------------------------------
detailed_placement
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/7_place_$net.rpt
}

write_db $build_dir/7_place.odb

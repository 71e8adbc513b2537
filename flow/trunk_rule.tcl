# ==============================================================================
#  trunk_rule.tcl
#  Clock trunk nets and their non-default rule
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clock network
# ------------------------------------------------------------------------------
# A clock net is a leaf when every load is a clock pin of a flip-flop, latch
# or macro. Every other net of the network is a trunk, so a net that drives a
# buffer, an inverter or a clock gate is one, whatever else it drives. The
# walk goes through clock gates (CLK to GCLK) and through cells without a
# clock pin, and stops at data pins of clocked cells. A cell that drives no
# net is no load: the tree builder hangs inverters with open outputs on
# leaves to balance them, and routing adds antenna diodes, and neither
# makes a leaf a trunk. The clock tree stage and the trunk report both
# class nets by this walk.

# Kind of an input pin by its liberty cell: clock, gate (clock pin of a
# clock gate), data (other pin of a clocked cell), cell or unknown.
array set clock_pin_kinds {}
proc clock_pin_kind {master_name mterm_name} {
    global clock_pin_kinds clock_gate_cells
    set key $master_name/$mterm_name
    if {[info exists clock_pin_kinds($key)]} {
        return $clock_pin_kinds($key)
    }
    set lib_pin [get_lib_pins -quiet */$key]
    if {[llength $lib_pin] == 0} {
        set kind unknown
    } elseif {[get_property [lindex $lib_pin 0] is_clock]} {
        set kind [expr {$master_name in $clock_gate_cells ? "gate" : "clock"}]
    } else {
        set kind cell
        foreach other [get_lib_pins -quiet */$master_name/*] {
            if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
                set kind data
                break
            }
        }
    }
    set clock_pin_kinds($key) $kind
    return $kind
}

# Every net reached from the ports, as a dict of name to {port P trunk 0|1
# clock N gate N cell N data N idle N} by load kind, and the loads without a
# liberty pin.
proc clock_network {ports} {
    set block   [ord::get_db_block]
    set nets    [dict create]
    set unknown {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "trunk_rule.tcl: clock port $port not found"
        }
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set name [$net getName]
            if {[dict exists $nets $name]} {
                continue
            }
            set loads [dict create clock 0 gate 0 cell 0 data 0 idle 0]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set kind   [clock_pin_kind [$master getName] [[$iterm getMTerm] getName]]
                if {$kind eq "unknown"} {
                    lappend unknown [$inst getName]/[[$iterm getMTerm] getName]
                    continue
                }
                set outputs {}
                if {$kind eq "gate"} {
                    set outputs [list [$inst findITerm GCLK]]
                } elseif {$kind eq "cell"} {
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend outputs $output
                        }
                    }
                    if {[llength $outputs] == 0} {
                        dict incr loads idle
                        continue
                    }
                }
                dict incr loads $kind
                foreach output $outputs {
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
            set leaf [expr {[dict get $loads clock] > 0 &&
                            [dict get $loads gate] + [dict get $loads cell] + [dict get $loads data] == 0}]
            dict set nets $name [dict merge [dict create port $port trunk [expr {!$leaf}]] $loads]
        }
    }
    return [list $nets $unknown]
}

proc clock_trunks {ports} {
    lassign [clock_network $ports] nets unknown
    if {[llength $unknown]} {
        error "trunk_rule.tcl: [llength $unknown] clock loads without a liberty pin: [lrange $unknown 0 4]"
    }
    set block  [ord::get_db_block]
    set trunks {}
    dict for {name loads} $nets {
        if {[dict get $loads trunk]} {
            lappend trunks [$block findNet $name]
        }
    }
    return $trunks
}

# ------------------------------------------------------------------------------
#  Rule
# ------------------------------------------------------------------------------
# Twice the kit's minimum width and spacing on the trunk layers, read from its
# technology LEF: Metal4 and Metal5 have a minimum width of 0.20 um and a
# spacing of 0.21 um, so the rule is 0.40 um wide at 0.42 um spacing.
proc assign_trunk_rule {ports} {
    global clock_ndr clock_ndr_layers
    set trunk_width_factor 2
    set technology [ord::get_db_tech]
    set widths {}
    set spacings {}
    foreach layer_name $clock_ndr_layers {
        set layer [$technology findLayer $layer_name]
        lappend widths   $layer_name [ord::dbu_to_microns [expr {$trunk_width_factor * [$layer getWidth]}]]
        lappend spacings $layer_name [ord::dbu_to_microns [expr {$trunk_width_factor * [$layer getSpacing]}]]
    }
    if {[[ord::get_db_block] findNonDefaultRule $clock_ndr] eq "NULL"} {
        create_ndr -name $clock_ndr -width $widths -spacing $spacings
    }
    puts "trunk rule $clock_ndr: width $widths, spacing $spacings"

    set trunks [clock_trunks $ports]
    foreach net $trunks {
        assign_ndr -ndr $clock_ndr -net [$net getName]
    }
    puts "clock trunk nets with rule $clock_ndr: [llength $trunks]"
    if {[llength $trunks] == 0} {
        error "trunk_rule.tcl: no clock trunk found"
    }
}

# ==============================================================================
#  power_sources.tcl
#  Writes the supply feed points of the IR analysis
# ==============================================================================
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/6_pdn.odb

set block  [ord::get_db_block]
set output signoff/$design_top.power.toml

# ------------------------------------------------------------------------------
#  Block straps
# ------------------------------------------------------------------------------
proc strap_spans {net_name} {
    global block top_strap_layer
    set spans {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $top_strap_layer} {
                continue
            }
            lappend spans [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    return [lsort -real -index 0 $spans]
}

# ------------------------------------------------------------------------------
#  Feed points
# ------------------------------------------------------------------------------
set handle [open $output w]
puts $handle "# =============================================================================="
puts $handle "#  $design_top.power.toml"
puts $handle "#  Supply feed points, written by flow/power_sources.tcl"
puts $handle "# =============================================================================="
puts $handle "\[power\]"
foreach {net_name offset} [list VDD $chip_vdd_offset VSS $chip_vss_offset] {
    set spans [strap_spans $net_name]
    if {[llength $spans] == 0} {
        error "power_sources.tcl: $net_name has no $top_strap_layer strap"
    }
    set points {}
    foreach span $spans {
        lassign $span x bottom top
        for {set y $offset} {$y < $top} {set y [expr {$y + $chip_strap_pitch}]} {
            if {$y > $bottom} {
                lappend points [format {["%s", %.2f, %.2f]} $top_strap_layer $x $y]
            }
        }
    }
    puts "$net_name: [llength $spans] straps, [llength $points] feed points"
    puts $handle "sources.$net_name = \["
    puts $handle "    [join $points ",\n    "]"
    puts $handle "\]"
}
close $handle

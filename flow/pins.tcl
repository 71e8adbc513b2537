# ==============================================================================
#  pins.tcl
#  Port pins from the pin order source
# ==============================================================================
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/3_macros.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_left  [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# ------------------------------------------------------------------------------
#  Pin order source
# ------------------------------------------------------------------------------
# The pin order source holds one row per pin (pin, side, layer, order,
# position in um along the edge); flow/pins_order.py writes it.
set handle [open $pin_source]
set rows {}
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "pin,*" $line]} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 5} {
        error "$pin_source: bad row '$line'"
    }
    lappend rows $fields
}
close $handle

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set listed [dict create]
foreach row $rows {
    lassign $row name side layer order position
    if {[dict exists $listed $name]} {
        error "$pin_source lists $name twice"
    }
    if {$name ni $ports} {
        error "$pin_source names $name, which the design lacks"
    }
    if {$side ni {north south west}} {
        error "$pin_source puts $name on edge '$side'"
    }
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
        error "$pin_source puts $name on layer '$layer'"
    }
    set extent [expr {$side eq "west" ? $die_height : $die_width}]
    if {![string is double -strict $position] || $position <= 0.0 || $position >= $extent} {
        error "$pin_source puts $name at '$position', off its edge"
    }
    dict set listed $name $row
}
foreach port $ports {
    if {![dict exists $listed $port]} {
        error "port $port has no row in $pin_source"
    }
}

# Rows of an edge by their order; positions must run the same way.
proc edge_rows {side} {
    global rows pin_source
    set edge [lsort -integer -index 3 [lsearch -all -inline -index 1 $rows $side]]
    set step [expr {$side eq "west" ? -1 : 1}]
    for {set index 1} {$index < [llength $edge]} {incr index} {
        set previous [lindex $edge [expr {$index - 1}]]
        set current  [lindex $edge $index]
        if {[lindex $current 3] == [lindex $previous 3]
            || $step * ([lindex $current 4] - [lindex $previous 4]) <= 0} {
            error "$pin_source: [lindex $current 0] is out of order on the $side edge"
        }
    }
    return $edge
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set pin_order [open $report_dir/4_pins.txt w]
proc place_row {edge_rows size} {
    global pin_order die_width die_height
    foreach row $edge_rows {
        lassign $row name edge layer order position
        switch $edge {
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
            west  { set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        puts $pin_order [format "%-6s %-14s %-7s %10.3f" $edge $name $layer $position]
    }
}

place_row [edge_rows north] [list $pin_width $pin_length]
place_row [edge_rows south] [list $pin_width $pin_length]

# The register port pins must stay clear of the west stack.
set west [edge_rows west]
set stack_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [[$inst getBBox] xMin]] <= $core_left} {
        set stack_top [expr {max($stack_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
}
if {[lindex $west end 4] < $stack_top + $macro_keepout} {
    error "register port pins reach down to the west stack"
}
place_row $west [list $pin_length $pin_width]
close $pin_order

write_db $build_dir/4_pins.odb

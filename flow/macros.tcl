# ==============================================================================
#  macros.tcl
#  SRAM stacks on the west and east core edges
# ==============================================================================
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set row_height  [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# ------------------------------------------------------------------------------
#  Macros by name
# ------------------------------------------------------------------------------
# Each macro is keyed by its master's entry in macro_keys, for example g0s2
# from the generate indices of a window macro, or context.
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_keys $master]} {
        continue
    }
    lassign [dict get $macro_keys $master] pattern format
    set key $format
    if {$pattern ne ""} {
        set indices [lrange [regexp -inline -- $pattern [$inst getName]] 1 end]
        if {[llength $indices] == 0} {
            error "macro [$inst getName] has no indices in its name"
        }
        set key [format $format {*}$indices]
    }
    if {[dict exists $macros $key]} {
        error "macros [$inst getName] and [[dict get $macros $key] getName] are both keyed $key"
    }
    dict set macros $key $inst
}
set planned [concat $west_stack $east_stack $south_macros]
foreach entry $planned {
    if {![dict exists $macros [lindex $entry 0]]} {
        error "floorplan: no macro [lindex $entry 0] in the design"
    }
}
set blocks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr blocks
    }
}
if {$blocks != [llength $planned]} {
    error "design has $blocks SRAM macros, the floorplan lists [llength $planned]"
}

# ------------------------------------------------------------------------------
#  Stack heights
# ------------------------------------------------------------------------------
# Facing pin edges share a channel; macros with their backs together sit a
# short gap apart. A macro starts on a row boundary.
proc stack_offsets {stack macros channel gap row_height} {
    set offsets {}
    set top 0.0
    set previous ""
    foreach entry $stack {
        lassign $entry key pins
        set height [ord::dbu_to_microns [[[dict get $macros $key] getMaster] getHeight]]
        if {$previous eq ""} {
            set bottom 0.0
        } elseif {$previous eq "up" && $pins eq "down"} {
            set bottom [expr {ceil(($top + $channel) / $row_height) * $row_height}]
        } else {
            set bottom [expr {ceil(($top + $gap) / $row_height) * $row_height}]
        }
        lappend offsets $bottom
        set top [expr {$bottom + $height}]
        set previous $pins
    }
    return [list $offsets $top]
}

lassign [stack_offsets $west_stack $macros $channel_width $back_to_back_gap $row_height] west_offsets west_top
lassign [stack_offsets $east_stack $macros $channel_width $back_to_back_gap $row_height] east_offsets east_top

# The shorter stack widens its lowest channel so that both stacks end level
# within a row.
if {$level_stacks} {
    set lift [expr {ceil(abs($west_top - $east_top) / $row_height) * $row_height}]
    if {$west_top < $east_top} {
        set west_offsets [lmap offset $west_offsets { expr {$offset > 0 ? $offset + $lift : $offset} }]
    } else {
        set east_offsets [lmap offset $east_offsets { expr {$offset > 0 ? $offset + $lift : $offset} }]
    }
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
# Pins lie on the bottom edge in R0. West macros keep their pin order, east
# macros are mirrored so that both stacks read the same from the centre.
set orientations {west {up MX down R0} east {up R180 down MY} south {up MX down R0}}

foreach {side stack offsets} [list west $west_stack $west_offsets east $east_stack $east_offsets] {
    foreach entry $stack offset $offsets {
        lassign $entry key pins
        set inst   [dict get $macros $key]
        set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set x      [expr {$side eq "west" ? $core_left : $core_right - $width}]
        set y      [expr {$core_bottom + $offset}]
        set orient [dict get $orientations $side $pins]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus LOCKED
        puts [format "%-8s %-7s %-5s %-5s %9.3f %9.3f  %s" $key $side $pins $orient $x $y [$inst getName]]
    }
}

# South macros stand back to back east of the west stack, flush with the
# south edge, so that no strip of rows is left between them, and must stay
# clear of the south pins, which the pin stage places later from the pin
# order source.
if {[llength $south_macros]} {
    set handle [open $pin_source]
    set south_pins {}
    foreach line [split [read $handle] "\n"] {
        set fields [split $line ,]
        if {[llength $fields] == 5 && [lindex $fields 1] eq "south"} {
            lappend south_pins [lindex $fields 4]
        }
    }
    close $handle
    if {[llength $south_pins] == 0} {
        error "$pin_source has no south pins"
    }
    set die_left   [ord::dbu_to_microns [[$block getDieArea] xMin]]
    set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set left $core_left
    foreach entry $west_stack {
        set width [ord::dbu_to_microns [[[dict get $macros [lindex $entry 0]] getMaster] getWidth]]
        set left  [expr {max($left, $core_left + $width)}]
    }
    foreach entry $south_macros {
        lassign $entry key pins
        set inst   [dict get $macros $key]
        set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set x      [expr {$core_left + ceil(($left + $back_to_back_gap - $core_left) / $site_width) * $site_width}]
        set y      $core_bottom
        set orient [dict get $orientations south $pins]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus LOCKED
        puts [format "%-8s %-7s %-5s %-5s %9.3f %9.3f  %s" $key south $pins $orient $x $y [$inst getName]]
        set left [expr {$x + $width}]
    }
    if {$left + $macro_keepout > $die_left + [tcl::mathfunc::min {*}$south_pins]} {
        error "south macros reach the south pins"
    }
}

# Rows under the macros and within the keep-out go; IHP needs no tap cells.
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# ------------------------------------------------------------------------------
#  Legality
# ------------------------------------------------------------------------------
set grid    [[[ord::get_db] getTech] getManufacturingGrid]
set placed  [dict values $macros]
set faults  {}
foreach inst $placed {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
}
foreach first $placed {
    foreach second [lrange $placed [expr {[lsearch $placed $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $faults]} {
    puts [join $faults \n]
    error "illegal macro placement"
}

write_db $build_dir/3_macros.odb

# ==============================================================================
#  report_regions.tcl
#  Placed density by floorplan region
# ==============================================================================
source flow/settings.tcl

set input_file $build_dir/7_place.odb
if {[info exists ::env(REGIONS_INPUT)]} {
    set input_file $::env(REGIONS_INPUT)
}
if {![file isfile $input_file]} {
    error "report_regions.tcl: database $input_file not found"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $input_file

set block [ord::get_db_block]
set core  [$block getCoreArea]
set halo  [expr {round($macro_keepout * [$block getDbUnitsPerMicron])}]

proc area_um2 {dx dy} {
    return [expr {[ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
}

# ------------------------------------------------------------------------------
#  Regions from the macros
# ------------------------------------------------------------------------------
# Macros flush with the west or east core edge form the stacks. The west
# column reaches the widest west macro and the east column the narrowest
# east one, so that the open rows beside a wider macro at the foot of a
# stack count with the centre. The lane band lies above the lower stack
# top, split at the same columns. Channels are the soft blockages between
# facing macros.
set west_right  [$core xMin]
set west_top    [$core yMin]
set east_left   [$core xMin]
set east_top    [$core yMin]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$box xMin] == [$core xMin]} {
        set west_right [expr {max($west_right, [$box xMax] + $halo)}]
        set west_top   [expr {max($west_top, [$box yMax] + $halo)}]
    } elseif {[$box xMax] == [$core xMax]} {
        set east_left  [expr {max($east_left, [$box xMin] - $halo)}]
        set east_top   [expr {max($east_top, [$box yMax] + $halo)}]
    }
}
set band_bottom [expr {min($west_top, $east_top)}]

set regions [list \
    "band west"     [list [$core xMin] $band_bottom $west_right [$core yMax]] \
    "band centre"   [list $west_right $band_bottom $east_left [$core yMax]] \
    "band east"     [list $east_left $band_bottom [$core xMax] [$core yMax]] \
    "west column"   [list [$core xMin] [$core yMin] $west_right $band_bottom] \
    "centre column" [list $west_right [$core yMin] $east_left $band_bottom] \
    "east column"   [list $east_left [$core yMin] [$core xMax] $band_bottom]]

set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ------------------------------------------------------------------------------
#  Free area and cell area
# ------------------------------------------------------------------------------
# Free area is the row area inside a region; cells count by the share of
# their outline that lies inside it.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    return [area_um2 $dx $dy]
}

set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc region_figures {box} {
    global rows cells
    set free 0.0
    foreach row $rows {
        set free [expr {$free + [overlap $row $box]}]
    }
    set used 0.0
    foreach cell $cells {
        set used [expr {$used + [overlap $cell $box]}]
    }
    return [list $free $used]
}

set report $report_dir/7_place_regions.txt
set handle [open $report w]
puts $handle [format "%-16s %-34s %12s %12s %8s" region "extent um" "rows um2" "cells um2" density]
foreach {name box} $regions {
    lassign [region_figures $box] free used
    set extent [format "%.0f %.0f to %.0f %.0f" {*}[lmap value $box { ord::dbu_to_microns $value }]]
    puts $handle [format "%-16s %-34s %12.0f %12.0f %7.1f%%" $name $extent $free $used \
        [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}

set channel_free 0.0
set channel_used 0.0
foreach box $channels {
    lassign [region_figures $box] free used
    set channel_free [expr {$channel_free + $free}]
    set channel_used [expr {$channel_used + $used}]
}
puts $handle [format "%-16s %-34s %12.0f %12.0f %7.1f%%" channels "[llength $channels] soft blockages" \
    $channel_free $channel_used [expr {$channel_free > 0 ? 100.0 * $channel_used / $channel_free : 0.0}]]

# Outside the channels: every row that the macros and their keep-outs
# leave, less the channels.
lassign [region_figures [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] core_free core_used
set outside_free [expr {$core_free - $channel_free}]
set outside_used [expr {$core_used - $channel_used}]
puts $handle [format "%-16s %-34s %12.0f %12.0f %7.1f%%" "outside channels" "" \
    $outside_free $outside_used [expr {100.0 * $outside_used / $outside_free}]]

puts $handle [format "%-16s %-34s %12.0f %12.0f %7.1f%%" core "" $core_free $core_used [expr {100.0 * $core_used / $core_free}]]
close $handle
puts [exec cat $report]

# ==============================================================================
#  trunks_spacing.tcl
#  Foreign wire, or foreign patch alone, 0.25 um beside a clock trunk
# ==============================================================================
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech  [[$block getDataBase] getTech]

# longest Metal4 or Metal5 segment of a net with a non-default rule
set longest 0
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal4 Metal5}} {
                continue
            }
            set size [expr {max([$shape getDX], [$shape getDY])}]
            if {$size > $longest} {
                set longest $size
                set trunk   [list [$net getName] [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
if {$longest == 0} {
    error "trunks_spacing.tcl: no trunk segment on Metal4 or Metal5"
}
lassign $trunk trunk_net layer x0 y0 x1 y1

# New net beside the middle of the segment, its edge 0.25 um from the
# trunk's edge: a 2 um minimum-width wire, or with CASE_KIND=patch a single
# point with a 0.4 um square patch (a RECT of the wire, which the path
# iterator skips).
set kind      wire
if {[info exists ::env(CASE_KIND)]} {
    set kind $::env(CASE_KIND)
}
set gap       250
set half      [expr {[$layer getWidth] / 2}]
set reach     1000
set side      400
set net       [odb::dbNet_create $block case_spacing]
set wire      [odb::dbWire_create $net]
set encoder   [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
if {$x1 - $x0 > $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2}]
    if {$kind eq "patch"} {
        $encoder addPoint $middle [expr {$y1 + $gap}]
        $encoder addRect 0 0 $side $side
    } else {
        set track [expr {$y1 + $gap + $half}]
        $encoder addPoint [expr {$middle - $reach}] $track
        $encoder addPoint [expr {$middle + $reach}] $track
    }
} else {
    set middle [expr {($y0 + $y1) / 2}]
    if {$kind eq "patch"} {
        $encoder addPoint [expr {$x1 + $gap}] $middle
        $encoder addRect 0 0 $side $side
    } else {
        set track [expr {$x1 + $gap + $half}]
        $encoder addPoint $track [expr {$middle - $reach}]
        $encoder addPoint $track [expr {$middle + $reach}]
    }
}
$encoder end

puts [format "case_spacing %s on %s %.3f um beside %s at %.2f %.2f" $kind [$layer getName] \
    [ord::dbu_to_microns $gap] $trunk_net [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
write_db $::env(CASE_OUTPUT)

# ==============================================================================
#  report_trunks.tcl
#  Layer and width of every clock-trunk segment
# ==============================================================================
source flow/settings.tcl
source flow/wire_patches.tcl

set routed_file $::env(TRUNKS_INPUT)
set clock_ports {clk reg_clk}
if {[info exists ::env(TRUNKS_CLOCKS)]} {
    set clock_ports $::env(TRUNKS_CLOCKS)
}

# ------------------------------------------------------------------------------
#  Rule
# ------------------------------------------------------------------------------
# Trunks and leaves are told apart by the clock tree stage's own walk: a net
# is a leaf only when every load is a clock pin (liberty "clock : true") of a
# flip-flop, latch or macro, so a net into a buffer, an inverter or a clock
# gate is a trunk.
source flow/trunk_rule.tcl
set trunk_layers      {Metal4 Metal5}
set width_factor      2

# A cell pin is reached by a via stack from its Metal1 shape up to the trunk
# layers. Landing pads of that stack on Metal2 and Metal3, at most the limit
# long on each side and within the limit of a pin of the net, are counted
# apart; every other wire piece must lie on a trunk layer at the rule's width.
set pad_layers        {Metal2 Metal3}
set pad_limit_um      1.0

# The router's patches, rectangles that fill a via landing to the layer's
# minimum area, follow the landing-pad rule on Metal2 and Metal3. On Metal4
# and Metal5 they are landings of the vias between the trunk layers or down
# to a pin: they are counted apart and held to the rule's spacing, not to its
# width.

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
if {![file isfile $routed_file]} {
    error "database $routed_file not found"
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $routed_file
set block [ord::get_db_block]
set tech  [[$block getDataBase] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set failures 0
proc verdict {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# ------------------------------------------------------------------------------
#  Clock networks
# ------------------------------------------------------------------------------
lassign [clock_network $clock_ports] network unknown_loads
set trunks     {}
set leaves     0
set gate_nets  0
set data_loads 0
array set net_clock {}
array set net_loads {}
dict for {name loads} $network {
    set net_clock($name) [dict get $loads port]
    set net_loads($name) [format "gates %d cells %d sinks %d" \
        [dict get $loads gate] [dict get $loads cell] [dict get $loads clock]]
    incr data_loads [dict get $loads data]
    if {[dict get $loads trunk]} {
        lappend trunks $name
        if {[dict get $loads gate]} {
            incr gate_nets
        }
    } else {
        incr leaves
    }
}
set trunks [lsort $trunks]
puts "clock ports: $clock_ports"
puts "clock nets: [dict size $network], trunks [llength $trunks], leaves $leaves"
puts "trunk nets into clock gates: $gate_nets"
if {$data_loads} {
    puts "NOTE clock nets reach $data_loads data pins of clocked cells, which end the trace"
}
verdict liberty [expr {[llength $unknown_loads] == 0}] \
    "[llength $unknown_loads] clock-network loads without a liberty pin [lrange $unknown_loads 0 4]"
verdict trunks.found [expr {[llength $trunks] > 0}] "[llength $trunks] trunk nets"

# ------------------------------------------------------------------------------
#  Non-default rules
# ------------------------------------------------------------------------------
proc rule_summary {net} {
    global trunk_layers width_factor tech
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return [list none 0]
    }
    set doubled 1
    set parts {}
    foreach layer_name $trunk_layers {
        set layer      [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            set doubled 0
            lappend parts "$layer_name none"
            continue
        }
        set width   [$layer_rule getWidth]
        set spacing [$layer_rule getSpacing]
        if {$width < $width_factor * [$layer getMinWidth] || $spacing < $width_factor * [$layer getSpacing]} {
            set doubled 0
        }
        lappend parts [format "%s w %.2f s %.2f" $layer_name [microns $width] [microns $spacing]]
    }
    return [list "[$rule getName] ([join $parts {, }])" $doubled]
}

# ------------------------------------------------------------------------------
#  Segments
# ------------------------------------------------------------------------------
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc near_pin {shape boxes reach} {
    return [near_pin_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $boxes $reach]
}

proc near_pin_box {x_min y_min x_max y_max boxes reach} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x_min <= $x1 + $reach && $x_max >= $x0 - $reach &&
            $y_min <= $y1 + $reach && $y_max >= $y0 - $reach} {
            return 1
        }
    }
    return 0
}

set pad_limit      [expr {round($pad_limit_um * $dbu)}]
set bad_segments   0
set all_segments   0
set all_vias       0
set all_pads       0
set all_patches    0
set unrouted       {}
set without_rule   0
set longest_pad    0
set trunk_shapes   {}
array set via_count {}
array set layer_length {}

foreach name $trunks {
    set net  [$block findNet $name]
    set wire [$net getWire]
    lassign [rule_summary $net] rule doubled
    if {!$doubled} {
        incr without_rule
    }
    if {$wire eq "NULL"} {
        lappend unrouted $name
        puts "NET $name clock $net_clock($name) $net_loads($name) rule $rule doubled [expr {$doubled ? "yes" : "no"}] unrouted"
        continue
    }

    set boxes    [pin_boxes $net]
    set segments 0
    set vias     0
    set pads     0
    set bad      0
    set length   0
    set lines    {}
    set itr   [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set via_name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
                incr vias
                incr via_count($via_name)
                continue
            }
            set layer       [$shape getTechLayer]
            set layer_name  [$layer getName]
            set width       [expr {min([$shape getDX], [$shape getDY])}]
            set span        [expr {max([$shape getDX], [$shape getDY]) - $width}]
            set size        [expr {max([$shape getDX], [$shape getDY])}]
            if {$layer_name in $pad_layers && $size <= $pad_limit && [near_pin $shape $boxes $pad_limit]} {
                incr pads
                set longest_pad [expr {max($longest_pad, $size)}]
                continue
            }
            set faults {}
            if {$layer_name ni $trunk_layers} {
                lappend faults "layer"
            }
            if {$width < $width_factor * [$layer getMinWidth]} {
                lappend faults "width"
            }
            incr segments
            lappend trunk_shapes [list $name $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
            set length [expr {$length + $span}]
            if {![info exists layer_length($layer_name)]} {
                set layer_length($layer_name) 0
            }
            incr layer_length($layer_name) $span
            if {[llength $faults]} {
                incr bad
            }
            lappend lines [format "SEG %s %s width %.2f length %.2f at %.2f %.2f %s" $name $layer_name \
                [microns $width] [microns $span] [microns [$shape xMin]] [microns [$shape yMin]] \
                [expr {[llength $faults] ? "FAIL [join $faults ,]" : "ok"}]]
        }
    }
    set patches 0
    foreach patch [wire_patches $wire] {
        lassign $patch layer_name x0 y0 x1 y1
        set size [expr {max($x1 - $x0, $y1 - $y0)}]
        if {$layer_name in $trunk_layers} {
            incr patches
            lappend trunk_shapes [list $name $layer_name $x0 $y0 $x1 $y1 patch]
            continue
        }
        if {$layer_name in $pad_layers && $size <= $pad_limit && [near_pin_box $x0 $y0 $x1 $y1 $boxes $pad_limit]} {
            incr pads
            set longest_pad [expr {max($longest_pad, $size)}]
            continue
        }
        incr segments
        incr bad
        lappend lines [format "SEG %s %s patch %.2f x %.2f at %.2f %.2f FAIL layer" $name $layer_name \
            [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [microns $x0] [microns $y0]]
    }
    incr all_patches $patches
    puts [format "NET %s clock %s %s rule %s doubled %s segments %d length %.1f um vias %d pads %d patches %d failing %d" \
        $name $net_clock($name) $net_loads($name) $rule [expr {$doubled ? "yes" : "no"}] $segments [microns $length] $vias $pads $patches $bad]
    puts [join $lines \n]
    incr all_segments $segments
    incr all_vias     $vias
    incr all_pads     $pads
    incr bad_segments $bad
}

# ------------------------------------------------------------------------------
#  Spacing
# ------------------------------------------------------------------------------
# Routing holds a net with a non-default rule to the technology spacing only,
# so the rule's spacing is measured here: every counted segment against every
# shape of another net, pin or obstruction on its layer, edge to edge.
set spacing_factor    2
set grid_um           10.0

set grid [expr {round($grid_um * $dbu)}]
array set spacing_limit {}
array set grid_segments {}
array set segment_box   {}
array set segment_net   {}
set index 0
foreach segment $trunk_shapes {
    lassign $segment name layer_name x0 y0 x1 y1
    if {![info exists spacing_limit($layer_name)]} {
        set spacing_limit($layer_name) [expr {$spacing_factor * [[$tech findLayer $layer_name] getSpacing]}]
    }
    set segment_box($index) [list $x0 $y0 $x1 $y1]
    set segment_net($index) $name
    for {set column [expr {$x0 / $grid}]} {$column <= $x1 / $grid} {incr column} {
        for {set row [expr {$y0 / $grid}]} {$row <= $y1 / $grid} {incr row} {
            lappend grid_segments($layer_name,$column,$row) $index
        }
    }
    incr index
}

array set closest   {}
array set offenders {}
proc check_shape {layer_name x0 y0 x1 y1 owner object} {
    global spacing_limit grid grid_segments segment_box segment_net closest offenders
    set limit $spacing_limit($layer_name)
    set limit2 [expr {$limit * $limit}]
    set first_column [expr {($x0 - $limit) / $grid}]
    set first_row    [expr {($y0 - $limit) / $grid}]
    for {set column $first_column} {$column <= ($x1 + $limit) / $grid} {incr column} {
        for {set row $first_row} {$row <= ($y1 + $limit) / $grid} {incr row} {
            if {![info exists grid_segments($layer_name,$column,$row)]} {
                continue
            }
            foreach index $grid_segments($layer_name,$column,$row) {
                if {$segment_net($index) eq $owner} {
                    continue
                }
                lassign $segment_box($index) sx0 sy0 sx1 sy1
                set dx [expr {max(0, $x0 - $sx1, $sx0 - $x1)}]
                set dy [expr {max(0, $y0 - $sy1, $sy0 - $y1)}]
                set gap2 [expr {$dx * $dx + $dy * $dy}]
                if {$gap2 >= $limit2} {
                    continue
                }
                # A pair seen in several cells is taken in the first they share.
                if {$column != max($first_column, $sx0 / $grid) || $row != max($first_row, $sy0 / $grid)} {
                    continue
                }
                incr offenders($index)
                if {![info exists closest($index)] || $gap2 < [lindex $closest($index) 0]} {
                    set closest($index) [list $gap2 $object $x0 $y0 $x1 $y1]
                }
            }
        }
    }
}

# Via boxes on the checked layers, relative to the via's bounding box, whose
# corner is where the wire and special-wire shapes place it.
array set via_cache {}
proc via_boxes {via} {
    global via_cache spacing_limit
    if {![info exists via_cache($via)]} {
        set bbox  [$via getBBox]
        set boxes {}
        foreach box [$via getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {[info exists spacing_limit($layer_name)]} {
                lappend boxes [list $layer_name \
                    [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] \
                    [expr {[$box xMax] - [$bbox xMin]}] [expr {[$box yMax] - [$bbox yMin]}]]
            }
        }
        set via_cache($via) $boxes
    }
    return $via_cache($via)
}

proc check_via {via shape owner object} {
    foreach box [via_boxes $via] {
        lassign $box layer_name x0 y0 x1 y1
        set left   [$shape xMin]
        set bottom [$shape yMin]
        check_shape $layer_name [expr {$left + $x0}] [expr {$bottom + $y0}] \
            [expr {$left + $x1}] [expr {$bottom + $y1}] $owner $object
    }
}

array set layer_names {}
foreach layer [$tech getLayers] {
    set layer_names($layer) [$layer getName]
}
set spacing_start [clock milliseconds]

# routed nets
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set owner [$net getName]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                check_via $via $shape $owner "net $owner via"
                continue
            }
            set layer_name $layer_names([$shape getTechLayer])
            if {[info exists spacing_limit($layer_name)]} {
                check_shape $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    $owner "net $owner wire"
            }
        }
    }
    foreach patch [wire_patches $wire] {
        lassign $patch layer_name x0 y0 x1 y1
        if {[info exists spacing_limit($layer_name)]} {
            check_shape $layer_name $x0 $y0 $x1 $y1 $owner "net $owner patch"
        }
    }
}

# special wires
foreach net [$block getNets] {
    set owner [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                check_via $via $box $owner "special $owner via"
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {[info exists spacing_limit($layer_name)]} {
                check_shape $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    $owner "special $owner wire"
            }
        }
    }
}

# instance pins and obstructions
array set master_shapes {}
proc master_boxes {master} {
    global master_shapes spacing_limit
    set key [$master getName]
    if {[info exists master_shapes($key)]} {
        return $master_shapes($key)
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [info exists spacing_limit([$layer getName])]} {
                    lappend boxes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [info exists spacing_limit([$layer getName])]} {
            lappend boxes [list {} [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set master_shapes($key) $boxes
    return $boxes
}

# Orientations as the database places a master, turned then moved to the origin.
proc place_box {orient origin x0 y0 x1 y1} {
    lassign $origin x y
    switch $orient {
        R0      { set box [list $x0 $y0 $x1 $y1] }
        R90     { set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
        R180    { set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
        R270    { set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
        MY      { set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
        MX      { set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
        MYR90   { set box [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]] }
        MXR90   { set box [list $y0 $x0 $y1 $x1] }
        default { error "orientation $orient not known" }
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

foreach inst [$block getInsts] {
    set boxes [master_boxes [$inst getMaster]]
    if {[llength $boxes] == 0} {
        continue
    }
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    foreach box $boxes {
        lassign $box mterm_name layer_name x0 y0 x1 y1
        lassign [place_box $orient $origin $x0 $y0 $x1 $y1] x0 y0 x1 y1
        if {$mterm_name eq ""} {
            set owner  {}
            set object "obstruction [$inst getName]"
        } else {
            set iterm  [$inst findITerm $mterm_name]
            set owner  [expr {[$iterm getNet] eq "NULL" ? {} : [[$iterm getNet] getName]}]
            set object "pin [$inst getName]/$mterm_name"
        }
        check_shape $layer_name $x0 $y0 $x1 $y1 $owner $object
    }
}

# block obstructions and pins
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer_name [[$box getTechLayer] getName]
    if {[info exists spacing_limit($layer_name)]} {
        check_shape $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] {} "block obstruction"
    }
}
foreach bterm [$block getBTerms] {
    set owner [expr {[$bterm getNet] eq "NULL" ? {} : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {[info exists spacing_limit($layer_name)]} {
                check_shape $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    $owner "port [$bterm getName]"
            }
        }
    }
}

array set spacing_kinds {}
foreach index [lsort -integer [array names closest]] {
    lassign $closest($index) gap2 object x y x_end y_end
    set layer_name [lindex $trunk_shapes $index 1]
    lassign $segment_box($index) x0 y0 x1 y1
    puts [format "SPACE %s %s %s %.2f x %.2f at %.2f %.2f gap %.3f to %s %.2f x %.2f at %.2f %.2f, shapes within %.2f: %d" \
        $segment_net($index) $layer_name [lindex $trunk_shapes $index 6] [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] \
        [microns $x0] [microns $y0] [microns [expr {sqrt($gap2)}]] \
        $object [microns [expr {$x_end - $x}]] [microns [expr {$y_end - $y}]] [microns $x] [microns $y] \
        [microns $spacing_limit($layer_name)] $offenders($index)]
    set kind [lindex $object 0]
    if {$kind in {net special}} {
        set kind "$kind [lindex $object end]"
    }
    incr spacing_kinds($kind)
}
set close_segments [array size closest]
set spacing_rule {}
foreach layer_name [lsort [array names spacing_limit]] {
    lappend spacing_rule [format "%s %.2f" $layer_name [microns $spacing_limit($layer_name)]]
}
puts [format "spacing of %d segments and patches checked in %.1f s: %d closer than %s um to another net" [expr {$all_segments + $all_patches}] \
    [expr {([clock milliseconds] - $spacing_start) / 1000.0}] $close_segments [join $spacing_rule {, }]]
foreach kind [lsort [array names spacing_kinds]] {
    puts [format "spacing failures by nearest %-16s %8d" $kind $spacing_kinds($kind)]
}

# ------------------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------------------
foreach layer_name [lsort [array names layer_length]] {
    puts [format "length on %-10s %10.1f um" $layer_name [microns $layer_length($layer_name)]]
}
foreach via_name [lsort [array names via_count]] {
    puts [format "vias %-16s %8d" $via_name $via_count($via_name)]
}
puts [format "landing pads on %s at pins: %d, longest %.2f um (counted, not failed)" [join $pad_layers /] $all_pads [microns $longest_pad]]
puts "vias: $all_vias (counted, not failed)"
puts "via landing patches on [join $trunk_layers /]: $all_patches (spacing checked, width not)"
puts "trunk nets without a rule of ${width_factor}x width and spacing on [join $trunk_layers /]: $without_rule of [llength $trunks]"

verdict trunks.routed [expr {[llength $unrouted] == 0}] "[llength $unrouted] trunk nets without wires [lrange $unrouted 0 4]"
verdict trunks.segments [expr {$all_segments > 0}] "$all_segments trunk segments"
verdict trunks.layers_width [expr {$bad_segments == 0}] \
    "$bad_segments of $all_segments segments off [join $trunk_layers /] or narrower than ${width_factor}x minimum width"
verdict trunks.spacing [expr {$close_segments == 0}] \
    "$close_segments of [expr {$all_segments + $all_patches}] segments and patches closer than ${spacing_factor}x minimum spacing ([join $spacing_rule {, }] um) to another net on their layer"

if {$failures} {
    error "trunk check failed on $failures items"
}
puts "trunk check passed"

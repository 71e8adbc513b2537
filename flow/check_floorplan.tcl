# ==============================================================================
#  check_floorplan.tcl
#  Floorplan and scan targets held against the placed design
# ==============================================================================
source $::env(CHECK_SETTINGS)

set floorplan_file $::env(CHECK_FLOORPLAN)
set placed_file    $::env(CHECK_PLACED)

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------
# Starting utilization may differ from its target by the rounding of the
# outline to whole rows and sites, which stays well inside half a point.
set utilization_tolerance 0.5
set target_aspect        1.6
set aspect_tolerance     0.01
set min_keepout          9.0
set max_keepout          12.0
set min_channel          100.0
set top_signal_layer     Metal5
set supply_layer         TopMetal1
set chip_layer           TopMetal2

# Each level's starting utilization, its macros by key with the pattern that
# takes the key from an instance name, and each macro's edge and pin side.
set level_targets {
    ppd {
        utilization 53.0
        keys {
            RM_IHPSG13_2P_256x32_c2_bm_bist {{g_group\\?\[(\d+)\\?\].*g_slot\\?\[(\d+)\\?\]} g%ss%s}
            RM_IHPSG13_1P_256x64_c2_bm_bist {{} context}
        }
        plan {
            g0s0    {west up}
            g0s1    {west down}
            g0s2    {west up}
            g1s0    {west down}
            g1s1    {west up}
            g1s2    {east down}
            g2s0    {east up}
            g2s1    {east down}
            g2s2    {east up}
            context {east up}
        }
    }
    ppd_lane {
        utilization 53.0
        keys {
            RM_IHPSG13_2P_256x16_c2_bm_bist {{g_lane\\?\[(\d+)\\?\]} lane%s}
            RM_IHPSG13_1P_256x64_c2_bm_bist {{} context}
            RM_IHPSG13_1P_256x48_c2_bm_bist {{} plan}
        }
        plan {
            lane0   {west up}
            lane1   {west down}
            lane2   {west up}
            lane3   {west down}
            lane4   {west up}
            lane5   {west down}
            context {east up}
            lane11  {east down}
            lane10  {east up}
            lane9   {east down}
            lane8   {east up}
            lane7   {east down}
            lane6   {east up}
            plan    {south up}
        }
    }
}
if {![dict exists $level_targets $design_top]} {
    error "check_floorplan.tcl: no targets for level $design_top"
}
set target_utilization [dict get $level_targets $design_top utilization]
set macro_keys_target  [dict get $level_targets $design_top keys]
set macro_plan         [dict get $level_targets $design_top plan]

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
#  Design
# ------------------------------------------------------------------------------
if {[file extension $placed_file] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_def $placed_file
} else {
    read_db $placed_file
}
set block [ord::get_db_block]

if {$floorplan_file eq $placed_file} {
    set floorplan_block $block
} else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_file
    set floorplan_block [[$floorplan_db getChip] getBlock]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns $block [$die dx]]
set die_height  [microns $block [$die dy]]

# ------------------------------------------------------------------------------
#  Outline and utilization
# ------------------------------------------------------------------------------
set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect - $target_aspect) <= $target_aspect * $aspect_tolerance && $die_width > $die_height}] \
    [format "die %.2f x %.2f um, %.3f:1, long edge north" $die_width $die_height $aspect]
verdict settings.aspect [expr {$aspect_ratio == $target_aspect}] "aspect_ratio $aspect_ratio"

set cell_area  0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $floorplan_block [$master getWidth]] * [microns $floorplan_block [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[microns $floorplan_block [$floorplan_core dx]] * [microns $floorplan_block [$floorplan_core dy]]}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization_pct - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization_pct $cell_area $macro_area $core_area]
verdict settings.utilization [expr {abs(100.0 * $utilization - $target_utilization) < 1e-6}] "utilization $utilization"

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
set macros [dict create]
set blocks 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        incr blocks
    }
    if {![dict exists $macro_keys_target $master]} {
        continue
    }
    lassign [dict get $macro_keys_target $master] pattern format
    if {$pattern eq ""} {
        dict set macros $format $inst
    } elseif {[llength [set indices [lrange [regexp -inline -- $pattern [$inst getName]] 1 end]]]} {
        dict set macros [format $format {*}$indices] $inst
    }
}
verdict macros.count [expr {[dict size $macros] == [dict size $macro_plan] && $blocks == [dict size $macro_plan]}] \
    "[dict size $macros] of [dict size $macro_plan] SRAM macros found by name, $blocks in the design"

# The pin edge faces the open side: rows within the keep-out band are gone,
# and the next macro across the channel is far enough.
set rows [lmap row [$block getRows] { $row getBBox }]
dict for {key plan} $macro_plan {
    if {![dict exists $macros $key]} {
        continue
    }
    lassign $plan side pins
    set inst   [dict get $macros $key]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set facing [expr {$orient in {MX R180} ? "up" : "down"}]
    switch $side {
        west    { set flush [expr {[$box xMin] == [$core xMin]}] }
        east    { set flush [expr {[$box xMax] == [$core xMax]}] }
        south   { set flush [expr {[$box yMin] == [$core yMin]}] }
    }
    verdict macro.$key [expr {$facing eq $pins && $flush}] "$orient, pins $facing (plan $pins), $side edge [expr {$flush ? "flush" : "not flush"}]"

    if {$facing eq "up"} {
        set edge [microns $block [$box yMax]]
        set band [list $edge [expr {$edge + $min_keepout}]]
    } else {
        set edge [microns $block [$box yMin]]
        set band [list [expr {$edge - $min_keepout}] $edge]
    }
    set intruding 0
    foreach row $rows {
        set row_low  [microns $block [$row yMin]]
        set row_high [microns $block [$row yMax]]
        set overlap_x [expr {[$row xMin] < [$box xMax] && [$box xMin] < [$row xMax]}]
        if {$overlap_x && $row_low < [lindex $band 1] && [lindex $band 0] < $row_high} {
            incr intruding
        }
    }
    if {$facing eq "up"} {
        set across [microns $block [expr {[$core yMax] - [$box yMax]}]]
    } else {
        set across [microns $block [expr {[$box yMin] - [$core yMin]}]]
    }
    foreach other [dict values $macros] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] >= [$box xMax] || [$box xMin] >= [$other_box xMax]} {
            continue
        }
        if {$facing eq "up" && [$other_box yMin] >= [$box yMax]} {
            set across [expr {min($across, [microns $block [expr {[$other_box yMin] - [$box yMax]}]])}]
        }
        if {$facing eq "down" && [$other_box yMax] <= [$box yMin]} {
            set across [expr {min($across, [microns $block [expr {[$box yMin] - [$other_box yMax]}]])}]
        }
    }
    verdict keepout.$key [expr {$intruding == 0}] "$intruding rows within $min_keepout um of the pin edge"
    verdict channel.$key [expr {$across >= $min_channel}] [format "%.2f um clear in front of the pins" $across]
}
verdict settings.keepout [expr {$macro_keepout >= $min_keepout && $macro_keepout <= $max_keepout}] "macro_keepout $macro_keepout um"
verdict settings.channel [expr {$channel_width >= $min_channel}] "channel_width $channel_width um"

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
set edges [dict create]
set north_pins {}
set south_pins {}
set west_pins  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box  [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        dict set edges $name north
        lappend north_pins [list [$box xMin] $name]
    } elseif {[$box yMin] == [$die yMin]} {
        dict set edges $name south
        lappend south_pins [list [$box xMin] [$box xMax] $name]
    } elseif {[$box xMin] == [$die xMin]} {
        dict set edges $name west
        lappend west_pins [list [$box yMin] $name]
    } elseif {[$box xMax] == [$die xMax]} {
        dict set edges $name east
    } else {
        dict set edges $name none
    }
}

set misplaced {}
dict for {name edge} $edges {
    switch -regexp -- $name {
        {^(ing_|egr_)}                      { set expected north }
        {^(reg_clk|reg_rst_n)$}             { set expected south }
        {^reg_}                             { set expected west }
        {^(clk|rst_n|scan_.*)$}             { set expected south }
        default                             { set expected unknown }
    }
    if {$edge ne $expected} {
        lappend misplaced "$name on $edge, expected $expected"
    }
}
verdict pins.sides [expr {[llength $misplaced] == 0 && [dict size $edges] > 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "[dict size $edges] pins on their edges"}]

set expected_north {}
for {set lane 0} {$lane < 12} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} { lappend expected_north "ing_data\[[expr {8 * $lane + $bit}]\]" }
    for {set bit 0} {$bit < 9} {incr bit} { lappend expected_north "egr_data\[[expr {9 * $lane + $bit}]\]" }
    for {set bit 0} {$bit < 2} {incr bit} { lappend expected_north "egr_count\[[expr {2 * $lane + $bit}]\]" }
    lappend expected_north "egr_spe\[$lane\]"
    if {$lane == 5} {
        lappend expected_north ing_valid ing_frame egr_valid egr_frame
    }
}
set north_order [lmap pin [lsort -integer -index 0 $north_pins] { lindex $pin 1 }]
set first_difference [expr {[llength $north_order] == [llength $expected_north] ? -1 : 0}]
foreach actual $north_order expected $expected_north {
    if {$actual ne $expected} {
        set first_difference [lsearch -exact $north_order $actual]
        break
    }
}
verdict pins.north_order [expr {$first_difference < 0}] \
    [expr {$first_difference < 0 ? "[llength $north_order] pins in lane order" : "[llength $north_order] pins, first out of order at position $first_difference"}]

# The register port keeps its order, north to south, above the west stack
# and its keep-out.
set expected_west [list reg_req reg_we]
for {set bit 0} {$bit < 16} {incr bit} { lappend expected_west "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend expected_west "reg_wdata\[$bit\]" }
lappend expected_west reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend expected_west "reg_rdata\[$bit\]" }
set west_order [lmap pin [lsort -integer -decreasing -index 0 $west_pins] { lindex $pin 1 }]
verdict pins.west_order [expr {$west_order eq $expected_west}] \
    "[llength $west_order] pins, [expr {$west_order eq $expected_west ? "in register port order" : "not in register port order"}]"

set stack_top [$core yMin]
dict for {key plan} $macro_plan {
    if {[lindex $plan 0] eq "west" && [dict exists $macros $key]} {
        set stack_top [expr {max($stack_top, [[[dict get $macros $key] getBBox] yMax])}]
    }
}
set lowest [expr {[llength $west_pins] ? [tcl::mathfunc::min {*}[lmap pin $west_pins { lindex $pin 0 }]] : 0}]
verdict pins.west_clear [expr {[llength $west_pins] && [microns $block $lowest] >= [microns $block $stack_top] + $min_keepout}] \
    [format "lowest west pin at %.2f um, west stack top %.2f um" [microns $block $lowest] [microns $block $stack_top]]

# A macro on the south edge leaves the south pins free, with its keep-out.
dict for {key plan} $macro_plan {
    if {[lindex $plan 0] ne "south" || ![dict exists $macros $key]} {
        continue
    }
    set box [[dict get $macros $key] getBBox]
    set covered 0
    foreach pin $south_pins {
        lassign $pin low high
        if {[microns $block $high] > [microns $block [$box xMin]] - $min_keepout \
            && [microns $block $low] < [microns $block [$box xMax]] + $min_keepout} {
            incr covered
        }
    }
    verdict pins.south_clear.$key [expr {$covered == 0 && [llength $south_pins] > 0}] \
        [format "%d of %d south pins within %.0f um of %s (x %.2f to %.2f um)" $covered [llength $south_pins] \
            $min_keepout $key [microns $block [$box xMin]] [microns $block [$box xMax]]]
}

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------
set tech [[$block getDataBase] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
verdict settings.signal_layers \
    [expr {[[$tech findLayer $signal_max_layer] getRoutingLevel] <= $top_level && [[$tech findLayer $signal_min_layer] getRoutingLevel] >= 1}] \
    "signals $signal_min_layer to $signal_max_layer"
verdict settings.supply_layer [expr {$supply_pin_layer eq $supply_layer}] "supply pins on $supply_pin_layer"

set chip_shapes 0
set supply_pins 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
}
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] eq $supply_layer} {
                    incr supply_pins
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict layers.chip [expr {$chip_shapes == 0}] "$chip_shapes grid shapes on $chip_layer"
verdict layers.supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $supply_layer"
verdict layers.signal_pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_signal_layer"

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# The long-life set-up stands in a file of its own that the SDC sources.
set longlife_file constraints/ppd_longlife.sdc
set sdc ""
foreach file [list $sdc_file $longlife_file] {
    set handle [open $file]
    append sdc [read $handle] "\n"
    close $handle
}
set sdc_rules {
    longlife            {{source\s+constraints/ppd_longlife\.sdc}}
    derate.early        {{set\s+ocv_early\s+0\.95\M} {set_timing_derate\s+-early\s+\$ocv_early\M}}
    derate.late         {{set\s+ocv_late\s+1\.05\M} {set_timing_derate\s+-late\s+\$ocv_late\M}}
    derate.end_of_life  {{set\s+ageing_late\s+1\.06\M}
                         {if\s*\{\$role eq "slow"\}\s*\{\s*set_timing_derate\s+-late\s+-cell_delay\s+\[expr\s*\{\$ocv_late\s*\*\s*\$ageing_late\}\]}}
    transition.data     {{set\s+data_transition\s+0\.6\M} {set_max_transition\s+\$data_transition\s+\[current_design\]}}
    transition.clock    {{set\s+clock_transition\s+0\.4\M} {set_max_transition\s+-clock_path\s+\$clock_transition\s+\[all_clocks\]}}
}
dict for {item patterns} $sdc_rules {
    set found 1
    foreach pattern $patterns {
        if {![regexp -- $pattern $sdc]} {
            set found 0
        }
    }
    verdict sdc.$item $found "$sdc_file, $longlife_file"
}

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
set scan_flops  0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
verdict scan.flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flip-flops, $plain_flops without scan"
verdict settings.scan_chains [expr {$scan_chains == 8}] "$scan_chains chains"
# Chain order, balance, lockups and synchronizer pairs are traced by
# check_chains.tcl in the stitch stage.

if {$failures} {
    error "floorplan check failed on $failures items"
}
puts "floorplan check passed"

# ==============================================================================
#  report_utilization.tcl
#  Starting utilization and outline of a floorplan
# ==============================================================================
source flow/settings.tcl

set floorplan_file $::env(UTILIZATION_INPUT)

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------
# Starting utilization by level: ppd's fixed its outline at 1.6:1, and
# ppd_lane's is measured in ppd's outline (run r16).
set level_utilization     {ppd 53.0 ppd_lane 53.0}
if {![dict exists $level_utilization $design_top]} {
    error "report_utilization.tcl: no target for level $design_top"
}
set target_utilization    [dict get $level_utilization $design_top]
set utilization_tolerance 1.0
set target_aspect         1.6
set aspect_tolerance      0.02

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
if {![file isfile $floorplan_file]} {
    error "floorplan $floorplan_file not found"
}
if {[file extension $floorplan_file] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_def $floorplan_file
} else {
    read_db $floorplan_file
}
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
#  Areas
# ------------------------------------------------------------------------------
# Fill, tap and end cells are not synthesized logic and are left out.
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
set physical   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0.0 || $die_height <= 0.0} {
    error "floorplan $floorplan_file has no core or die area"
}
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect          [expr {$die_width / $die_height}]

puts [format "%-26s %s" "floorplan" $floorplan_file]
puts [format "%-26s %12.1f  (%d cells)" "cell area um2" $cell_area $cells]
puts [format "%-26s %12.1f  (%d macros)" "macro area um2" $macro_area $macros]
puts [format "%-26s %12d" "physical cells left out" $physical]
puts [format "%-26s %12.2f x %.2f" "core um" $core_width $core_height]
puts [format "%-26s %12.1f" "core area um2" $core_area]
puts [format "%-26s %12.2f x %.2f" "die um" $die_width $die_height]
puts [format "%-26s %12.1f" "die area um2" [expr {$die_width * $die_height}]]
puts [format "%-26s %12.3f" "die aspect" $aspect]
puts [format "%-26s %12.2f" "utilization %" $utilization_pct]

# ------------------------------------------------------------------------------
#  Outline from the targets
# ------------------------------------------------------------------------------
# Same sizing and snapping as the floorplan stage, with the specification's
# targets in place of the settings.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
if {![info exists site]} {
    error "site $site_name not found"
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

set sized_core_area   [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set margin_term       [expr {2.0 * ($target_aspect * $core_margin_y - $core_margin_x)}]
set sized_core_height [expr {(-$margin_term + sqrt($margin_term ** 2 + 4.0 * $target_aspect * $sized_core_area)) / (2.0 * $target_aspect)}]
set sized_core_height [expr {round($sized_core_height / $row_height) * $row_height}]
set sized_core_width  [expr {round($sized_core_area / $sized_core_height / $site_width) * $site_width}]
set sized_die_width   [expr {$sized_core_width + 2.0 * $core_margin_x}]
set sized_die_height  [expr {$sized_core_height + 2.0 * $core_margin_y}]

puts [format "%-26s %12.2f x %.2f" "sized core um" $sized_core_width $sized_core_height]
puts [format "%-26s %12.1f" "sized core area um2" [expr {$sized_core_width * $sized_core_height}]]
puts [format "%-26s %12.2f x %.2f" "sized die um" $sized_die_width $sized_die_height]
puts [format "%-26s %12.1f" "sized die area um2" [expr {$sized_die_width * $sized_die_height}]]
puts [format "%-26s %12.3f" "sized die aspect" [expr {$sized_die_width / $sized_die_height}]]
puts [format "%-26s %12.2f" "sized utilization %" \
    [expr {100.0 * ($cell_area + $macro_area) / ($sized_core_width * $sized_core_height)}]]
puts [format "%-26s %12.2f x %.2f" "die minus sized die um" \
    [expr {$die_width - $sized_die_width}] [expr {$die_height - $sized_die_height}]]

# ------------------------------------------------------------------------------
#  Verdicts
# ------------------------------------------------------------------------------
verdict utilization [expr {abs($utilization_pct - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%%, target %.1f%% +- %.0f point" $utilization_pct $target_utilization $utilization_tolerance]
verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "%.3f:1, target %.1f +- %.2f" $aspect $target_aspect $aspect_tolerance]
verdict long_edge [expr {$die_width > $die_height}] \
    [expr {$die_width > $die_height ? "horizontal, north" : "vertical"}]

if {$failures} {
    error "utilization check failed on $failures items"
}
puts "utilization check passed"

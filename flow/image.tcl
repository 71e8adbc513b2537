# ==============================================================================
#  image.tcl
#  Pictures of the placed, globally routed and final layout
# ==============================================================================
source flow/settings.tcl

set view [expr {[info exists ::env(PPD_IMAGE)] ? $::env(PPD_IMAGE) : "place"}]
set views {
    place       {7_place.odb  7_place.png}
    grt         {10_grt.odb   10_grt_congestion.png}
    final       {final.odb    12_final.png}
    units       {final.odb    12_final_units.png}
    place_units {7_place.odb  7_place_units.png}
}
if {![dict exists $views $view]} {
    error "image.tcl: unknown view '$view'"
}
lassign [dict get $views $view] database picture

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/$database

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The congestion map needs the global route of the checkpoint.
if {$view eq "grt"} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
}
if {$view eq "final"} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
}

# Units in the highlight colours (green ingress, yellow pointer capture,
# cyan window read capture, magenta read side, red aligners and egress, dark
# green loop, dark magenta registers and bridge), macros in blue and named,
# no wires.
if {$view in {units place_units}} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set unit_groups {
        u_ingress   0
        u_capture   1
        u_window    2
        u_readside  3
        g_lane      4
        u_egress    4
        u_loop      5
        u_regs      6
        u_bridge    6
    }
    gui::set_display_controls "Misc/Labels" visible true
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            gui::highlight_inst $name 7
            set box [$inst getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[regexp {g_group\\?\[(\d)\\?\]\.g_slot\\?\[(\d)\\?\]} $name -> group slot]} {
                set label "window ($group, $slot)"
            } elseif {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
                set label "lane $lane"
            } elseif {[[$inst getMaster] getName] eq $context_master} {
                set label "context"
            } else {
                set label "plan state"
            }
            gui::add_label $x $y $label center white 28
            continue
        }
        foreach {prefix group} $unit_groups {
            if {[string match $prefix* $name]} {
                gui::highlight_inst $name $group
                break
            }
        }
    }
}

# About 1200 pixels across the die.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1200.0}]
save_image -area $area -resolution $resolution $report_dir/$picture

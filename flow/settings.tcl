# ==============================================================================
#  settings.tcl
#  Flow settings of the ppd block, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
#  Design and kit
# ------------------------------------------------------------------------------
set design_top             ppd
set build_dir              build/flow
if {[info exists ::env(PPD_BUILD_DIR)]} {
    set build_dir          $::env(PPD_BUILD_DIR)
}
set report_dir             $build_dir/reports
set design_file            design.json
set sdc_file               constraints/ppd.sdc

set kit_cells              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit_sram               $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir           $::env(FLOW_HOME)/platforms/ihp-sg13g2

set window_master          RM_IHPSG13_2P_256x32_c2_bm_bist
set context_master         RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_masters           [list $window_master $context_master]

set tech_lef               $kit_cells/lef/sg13g2_tech.lef
set cell_lef               $kit_cells/lef/sg13g2_stdcell.lef
set sram_lefs              [lmap master $sram_masters { string cat $kit_sram/lef/$master.lef }]

set slow_libs              [list $kit_cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs              [list $kit_cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs   $kit_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs   $kit_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Corner role that the SDC reads in flow sessions, which load the slow corner.
set ppd_role               slow

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
set clock_period_ps        7234
set abc_driver             sg13g2_buf_4
set abc_load_ff            6
set tie_high               {sg13g2_tiehi L_HI}
set tie_low                {sg13g2_tielo L_LO}
set feedthrough_buffer     {sg13g2_buf_1 A X}

# Clock gates come from the RTL wrapper only; delay cells are kept for hold repair.
set synth_dont_use         {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                            sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
set utilization            0.53
set aspect_ratio           1.6
set frozen_core_size       {2347.20 1459.08}
set site_name              CoreSite
set core_margin_x          11.52
set core_margin_y          11.34
set track_layers           {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x          0.48
set track_pitch_y          0.42

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
# Each stack is listed bottom to top as {macro pins}; pins up or down.
set west_stack             {{g1s1 up} {g1s0 down} {g0s2 up} {g0s1 down} {g0s0 up}}
set east_stack             {{context up} {g1s2 down} {g2s2 up} {g2s1 down} {g2s0 up}}
set channel_width          100.0
set back_to_back_gap       7.56
set macro_keepout          10.0

# Macro keys: the numbers that a master's pattern takes from the instance
# name fill the key's format; a master without a pattern has one instance.
set macro_keys [dict create \
    $window_master         {{g_group\\?\[(\d+)\\?\].*g_slot\\?\[(\d+)\\?\]} g%ss%s} \
    $context_master        {{} context}]

# The shorter stack widens its lowest channel so that both stacks end level.
set level_stacks           1

# Macros flush with the south edge, listed west to east as {macro pins},
# back to back from the west stack.
set south_macros           {}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
set pin_layer_vertical     Metal2
set pin_layer_horizontal   Metal3
set pin_width              0.20
set pin_length             1.00
set pin_source             flow/pins.csv
set north_pin_margin       20.0
set south_pin_pitch        9.60
set west_pin_pitch         5.04

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
set scan_chains            8

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
set rail_width             0.44
set core_strap_layer       Metal5
set core_strap_width       1.60
set core_strap_pitch       75.60
set core_strap_offset      20.79
set top_strap_layer        TopMetal1
set top_strap_width        2.20
set top_strap_pitch        75.60
set top_strap_offset       13.60
set macro_strap_width      1.60
set macro_strap_pitch      25.20
set macro_strap_offset     6.30
set supply_pin_layer       TopMetal1

# The chip's TopMetal2 straps run east to west over the block, one VDD and one
# VSS strap in every pitch; each crossing with a block strap of the same net
# is a feed point of the IR analysis.
set chip_strap_layer       TopMetal2
set chip_strap_pitch       150.0
set chip_vdd_offset        37.5
set chip_vss_offset        112.5

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set place_density          0.62
set repair_margin_pct      10
set route_slew_margin      30
set timing_driven          1
set routability_driven     0
set capture_distance       20.0
set port_buffer_pattern    sg13g2_buf_*
set port_buffer_inset      4.0
set port_buffers_expected  300
set tie_bin                40.0
set macro_channels         4
set capture_pins           [list $window_master B_DOUT* $context_master A_DOUT*]
set captures_expected      352
set macro_input_buffer     sg13g2_buf_2
set macro_input_masters    [list $window_master]
set macro_input_pins       {A_MEN A_ADDR* A_DIN* B_MEN B_ADDR*}
set macro_inputs_expected  450
set legalize_displacement  {}
set tie_max_loads          8

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
set clock_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer      sg13g2_buf_16
set clock_cluster_size     8
set clock_cluster_diameter 60
set clock_gate_diameter    100
set clock_buffer_distance  400
set clock_ndr              clock_trunk_2x
set clock_ndr_layers       {Metal4 Metal5}
set clock_gate_cells       {sg13g2_slgcp_1 sg13g2_lgcp_1}
set register_region_size   {120.0 120.0}

# Macro clocks lead the registers' mean at the slow corner (useful skew). The
# delay from a tap to the macro pins is estimated from the taps of a first
# build: 0.19 ns at 80 um and 0.53 ns at 755 um.
set macro_clock_advance    0.50
set macro_buffer_delay     0.16
set macro_wire_delay       0.00049

# Branches more than this ahead of the trim ceiling at slow are delayed; the
# fast corner's trim scales with the skew targets.
set clock_skew_trim        0.35
set clock_trim_buffer      sg13g2_buf_4

# Hold is repaired one corner a session; delay cells are allowed there only.
set hold_margin            0.05
set setup_margin           0.05
set hold_delay_cells       {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Targets of the clock report by corner, in ns (specification, section 13.1).
set clock_targets {
    slow {insertion 3.00 skew 0.50 gate_skew 0.80 macro_lead 0.30 reg_insertion 2.00 reg_skew 0.10}
    fast {insertion 1.50 skew 0.25 gate_skew 0.40 macro_lead 0.10 reg_insertion 1.00 reg_skew 0.05}
}
set hold_buffer_limit      1500

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
set signal_min_layer       Metal2
set signal_max_layer       Metal5
set clock_min_layer        Metal4
set clock_max_layer        Metal5
set layer_adjustments      {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set congestion_iterations  50
set antenna_cell           sg13g2_antennanp
set antenna_iterations     5
set antenna_margin         10
set route_end_iteration    64

# ------------------------------------------------------------------------------
#  Fill and stream out
# ------------------------------------------------------------------------------
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds               $kit_cells/gds/sg13g2_stdcell.gds
set sram_gds               [lmap master $sram_masters { string cat $kit_sram/gds/$master.gds }]
set klayout_tech           $platform_dir/sg13g2.lyt
set klayout_layer_map      $platform_dir/sg13g2.map

# ------------------------------------------------------------------------------
#  Level
# ------------------------------------------------------------------------------
# Another level's settings take these and override what differs.
if {[info exists ::env(PPD_LEVEL)] && $::env(PPD_LEVEL) ne "ppd"} {
    source flow/settings_$::env(PPD_LEVEL).tcl
}

# ==============================================================================
#  settings_ppd_lane.tcl
#  Flow settings of ppd_lane where they differ from ppd
# ==============================================================================

# ------------------------------------------------------------------------------
#  Design and kit
# ------------------------------------------------------------------------------
set design_top             ppd_lane
set design_file            designs/ppd_lane.json
set build_dir              build/ppd_lane
if {[info exists ::env(PPD_BUILD_DIR)]} {
    set build_dir          $::env(PPD_BUILD_DIR)
}
set report_dir             $build_dir/reports

set window_master          RM_IHPSG13_2P_256x16_c2_bm_bist
set context_master         RM_IHPSG13_1P_256x64_c2_bm_bist
set plan_master            RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_masters           [list $window_master $context_master $plan_master]

set sram_lefs              [lmap master $sram_masters { string cat $kit_sram/lef/$master.lef }]
set slow_libs              [list $kit_cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs              [list $kit_cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs   $kit_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs   $kit_sram/lib/${master}_fast_1p32V_m55C.lib
}
set sram_gds               [lmap master $sram_masters { string cat $kit_sram/gds/$master.gds }]

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
# ppd's outline left no room once the RTL reached 60.26% of it (run r16),
# so ppd_lane takes its own at 53% and 1.6:1 from the synthesis of a77ac62,
# frozen with the RTL.
set utilization            0.53
set frozen_core_size       {2502.24 1557.36}

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
# Lanes 0 to 5 climb the west stack and lanes 6 to 11 descend the east one,
# in the order of the north pins, so that the lanes nearest the die's middle
# sit highest. The context macro ends the east stack, the plan-state macro
# stands on the south edge west of the south pins.
set west_stack             {{lane0 up} {lane1 down} {lane2 up} {lane3 down} {lane4 up} {lane5 down}}
set east_stack             {{context up} {lane11 down} {lane10 up} {lane9 down} {lane8 up} {lane7 down} {lane6 up}}
set south_macros           {{plan up}}

set macro_keys [dict create \
    $window_master         {{g_lane\\?\[(\d+)\\?\]} lane%s} \
    $context_master        {{} context} \
    $plan_master           {{} plan}]

# The west stack stays as low as it can, since the register port pins stand
# above it.
set level_stacks           0

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
set pin_source             flow/pins_ppd_lane.csv
set west_pin_pitch         3.36

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set macro_channels         6
set capture_pins           [list $window_master B_DOUT* $context_master A_DOUT* $plan_master A_DOUT*]
set captures_expected      304
set macro_input_masters    [list $window_master]
set macro_input_pins       {A_MEN A_ADDR* A_DIN* A_BM* B_MEN B_ADDR*}
set macro_inputs_expected  600

# The legalizer's default search failed on a cell in the core's north-west
# corner after hold repair (run r16); sites, rows.
set legalize_displacement  {2000 400}

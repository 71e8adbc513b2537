# ==============================================================================
#  floorplan_ppd_lane_break.tcl
#  ppd_lane placed database with its floorplan broken
# ==============================================================================
# Reads CASE_INPUT and writes CASE_OUTPUT with lane 3's window macro turned
# pins north, the plan-state macro moved east over the south pins and
# reg_req moved down the west edge onto the west stack.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc find_macro {master pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no $master matching $pattern"
}

# ------------------------------------------------------------------------------
#  Lane 3 turned
# ------------------------------------------------------------------------------
set lane3 [find_macro $window_master {g_lane\\?\[3\\?\]}]
$lane3 setPlacementStatus PLACED
$lane3 setOrient MX
puts "broken: [$lane3 getName] turned to [$lane3 getOrient]"

# ------------------------------------------------------------------------------
#  Plan-state macro over the south pins
# ------------------------------------------------------------------------------
set clock_pin [[$block findBTerm clk] getBBox]
set plan [find_macro $plan_master {}]
set width [[$plan getMaster] getWidth]
$plan setPlacementStatus PLACED
$plan setLocation [expr {[$clock_pin xMin] - $width / 2}] [lindex [$plan getLocation] 1]
puts "broken: [$plan getName] moved to x [ord::dbu_to_microns [lindex [$plan getLocation] 0]] um"

# ------------------------------------------------------------------------------
#  reg_req on the west stack
# ------------------------------------------------------------------------------
place_pin -pin_name reg_req -layer $pin_layer_horizontal -location {0 600} \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
puts "broken: reg_req moved to y 600 um"

write_db $::env(CASE_OUTPUT)

# ==============================================================================
#  route.tcl
#  Detailed route
# ==============================================================================
source flow/settings.tcl
source flow/load.tcl
source flow/trunk_hold.tcl
source flow/pin_access.tcl
load_checkpoint $build_dir/10_trunks.odb 1
read_guides $build_dir/10_grt.guide

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------
# The trunks routed in their own pass are held, with the rule's spacing,
# through this route and its antenna rounds.
set trunks [trunk_nets]
hold_trunks $trunks
clear_pin_access

detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/11_route_drc.rpt \
    -or_seed 42 \
    -verbose 1

# ------------------------------------------------------------------------------
#  Antennas after routing
# ------------------------------------------------------------------------------
# Diodes go in only where the routed wires still break the rule; each round
# reroutes what it touched.
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas]} {
        break
    }
    repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    clear_pin_access
    detailed_route \
        -droute_end_iter $route_end_iteration \
        -output_drc $report_dir/11_route_drc.rpt \
        -or_seed 42 \
        -verbose 1
}
release_trunks $trunks
check_antennas -report_file $report_dir/11_route_antennas.txt

global_connect
write_db $build_dir/11_route.odb

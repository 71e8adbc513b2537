# ==============================================================================
#  grt.tcl
#  Global route, repair at route parasitics, antennas
# ==============================================================================
source flow/settings.tcl
source flow/load.tcl
load_checkpoint $build_dir/9_cts.odb 1

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------
# Metal2 and Metal3 carry the pin access of dense rows, so their capacity is
# cut more than the upper layers', which keeps detailed routing short.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $report_dir/10_grt_congestion.rpt

# ------------------------------------------------------------------------------
#  Repair at route parasitics
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
write_summary $report_dir/10_grt_before_repair.txt

repair_design -slew_margin $repair_margin_pct -cap_margin $repair_margin_pct
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/10_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold is repaired with the fast role's derates, unaged, as sign-off judges
# the fast corner; the slow corner's aged hold was repaired after the tree in
# a session of its own. The slow role's derates come back for the rest.
set role fast
source constraints/ppd_longlife.sdc
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_delay_cells
set role slow
source constraints/ppd_longlife.sdc

# Timing and hold buffers can leave new slew misses behind. Detailed
# routing adds up to 30% to the slews that global route estimates, so this
# last pass leaves that margin.
repair_design -slew_margin $route_slew_margin -cap_margin $repair_margin_pct
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/10_grt_congestion_timing.rpt

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/10_grt_antennas.txt

# ------------------------------------------------------------------------------
#  Reports and checkpoint
# ------------------------------------------------------------------------------
global_connect
estimate_parasitics -global_routing
write_summary $report_dir/10_grt_summary.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/10_grt_timing.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 >> $report_dir/10_grt_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $report_dir/10_grt_timing.txt

write_db $build_dir/10_grt.odb

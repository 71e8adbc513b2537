# ==============================================================================
#  final.tcl
#  Fill cells, final database, netlist and DEF
# ==============================================================================
source flow/settings.tcl
source flow/load.tcl
load_checkpoint $build_dir/11_eco.odb 1

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------
# Fill cells only: the decap cells break Metal1 spacing next to routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------
# The corner reports (report_final.tcl) read the corner copies, one corner a
# session, as sign-off does.
source flow/extract.tcl
extract_routed_parasitics $build_dir/final.spef
report_design_area

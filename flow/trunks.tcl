# ==============================================================================
#  trunks.tcl
#  Clock trunks routed alone on Metal4 and Metal5
# ==============================================================================
source flow/settings.tcl
source flow/load.tcl
source flow/trunk_hold.tcl
source flow/trunk_rule.tcl
load_checkpoint $build_dir/10_grt.odb 1

if {![grt::have_routes]} {
    error "trunks.tcl: the checkpoint holds no global route"
}

# ------------------------------------------------------------------------------
#  Trunk pass
# ------------------------------------------------------------------------------
# Every other signal net is marked special for this pass, so the router sees
# the trunks alone and takes them to the buffers' pins by via stacks from
# Metal4 and Metal5. The router stops on a special net's guides, so the
# global routes are kept in a file for the full route and cleared here.
set block  [ord::get_db_block]
set trunks [trunk_nets]

# A trunk that the stages after the tree made or split would go without
# the rule and be routed below the trunk layers.
set named [lmap net $trunks { $net getName }]
set missing {}
foreach net [clock_trunks {clk reg_clk}] {
    if {[$net getName] ni $named} {
        lappend missing [$net getName]
    }
}
if {[llength $missing]} {
    error "trunks.tcl: [llength $missing] clock trunks without rule $clock_ndr: [lrange $missing 0 4]"
}

write_guides $build_dir/10_grt.guide
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    $net clearGuides
    $net setSpecial
    lappend others $net
}
puts "trunk pass: [llength $trunks] trunks, [llength $others] nets set aside"

set_routing_layers -signal $clock_min_layer-$clock_max_layer -clock $clock_min_layer-$clock_max_layer
detailed_route \
    -no_pin_access \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/10_trunks_drc.rpt \
    -or_seed 42 \
    -verbose 1
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

foreach net $others {
    $net clearSpecial
}

# ------------------------------------------------------------------------------
#  Checks and checkpoint
# ------------------------------------------------------------------------------
set unrouted {}
foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "trunks.tcl: [llength $unrouted] trunks without wires: [lrange $unrouted 0 4]"
}
if {[file size $report_dir/10_trunks_drc.rpt] > 0} {
    error "trunks.tcl: the trunk pass left violations, see $report_dir/10_trunks_drc.rpt"
}
puts "trunk pass: every trunk routed, no violations"

write_db $build_dir/10_trunks_pass.odb

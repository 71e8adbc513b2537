# ==============================================================================
#  cts.tcl
#  Clock tree, macro clock taps, trunk rule and setup repair
# ==============================================================================
source flow/settings.tcl
source flow/load.tcl
source flow/clock_regions.tcl
load_checkpoint $build_dir/8_stitch.odb 0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Placement ahead of the tree
# ------------------------------------------------------------------------------
# reg_clk cells into their region by the west pins (a no-op when placement
# has already kept them there)
register_port_region

# Each clock gate stands at the centre of its registers, so that its own
# tree is short and its clock pin arrives close to theirs.
set gates_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gates_moved
}
puts "clock gates placed at their registers: $gates_moved"
legalize

# The macro clock pins leave the clock net until the tree is built; they are
# tapped from it afterwards at an earlier arrival (useful skew).
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
# Leaf clusters of at most eight sinks keep every leaf buffer within the
# Liberty fanout limit, which binds clock nets too. Clock gates are the
# builder's macro sinks and are clustered as locally as registers.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_cluster_size \
    -macro_clustering_max_diameter $clock_gate_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none \
    -repair_clock_nets

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Macro clock taps
# ------------------------------------------------------------------------------
# Each macro gets two buffers of its own, one beside a tap of the ungated tree
# and one at its clock pins, so that the tapped net gains one input and the
# macro pins a short wire. The tap is the nearest one at which the estimated
# arrival at the macro pins, at the slow corner, is the registers' mean less
# the advance.
set register_arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set macro_target [expr {$register_mean - $macro_clock_advance}]
puts [format "register mean arrival %.3f ns, macro target %.3f ns" $register_mean $macro_target]

set taps {}
set queue [list $clock_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        lassign [$output getAvgXY] found x y
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        lappend taps [list [$output getNet] $x $y $arrival]
        lappend queue [$output getNet]
    }
}

set macro_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set by_macro [dict create]
foreach iterm $macro_pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro pins} $by_macro {
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr pin_x $x
        incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $pins]}]
    set pin_y [expr {$pin_y / [llength $pins]}]

    # nearest tap within a window around the target, widened until one is found
    set best {}
    for {set window 0.05} {[llength $best] == 0 && $window < 3.0} {set window [expr {$window + 0.05}]} {
        set best_distance 0
        foreach tap $taps {
            lassign $tap net x y arrival
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set estimate [expr {$arrival + $macro_buffer_delay + $macro_wire_delay * $distance / $dbu}]
            if {abs($estimate - $macro_target) > $window} {
                continue
            }
            if {[llength $best] == 0 || $distance < $best_distance} {
                set best $tap
                set best_distance $distance
            }
        }
    }
    if {[llength $best] == 0} {
        error "cts.tcl: no clock tap for macro $macro"
    }
    lassign $best tap_net tap_x tap_y tap_arrival

    incr index
    set tap_buffer   [odb::dbInst_create $block $macro_buffer_master macro_tap_$index]
    set macro_buffer [odb::dbInst_create $block $macro_buffer_master macro_clkbuf_$index]
    set trunk_net    [odb::dbNet_create $block macro_trunk_$index]
    set leaf_net     [odb::dbNet_create $block macro_clk_$index]
    $trunk_net setSigType CLOCK
    $leaf_net setSigType CLOCK
    [$tap_buffer findITerm A] connect $tap_net
    [$tap_buffer findITerm X] connect $trunk_net
    [$macro_buffer findITerm A] connect $trunk_net
    [$macro_buffer findITerm X] connect $leaf_net
    foreach iterm $pins {
        $iterm connect $leaf_net
    }
    $tap_buffer setLocation $tap_x $tap_y
    $tap_buffer setPlacementStatus PLACED
    $macro_buffer setLocation $pin_x $pin_y
    $macro_buffer setPlacementStatus PLACED
    puts [format "macro %s: tap %s at %.3f ns, %.0f um away" $macro [$tap_net getName] $tap_arrival \
        [expr {double($best_distance) / $dbu}]]
}
legalize

# ------------------------------------------------------------------------------
#  Skew trim
# ------------------------------------------------------------------------------
# The builder leaves whole branches, mostly behind clock gates with small
# trees, well ahead of the latest flip-flop. Each round measures the tree as
# built at both corners: late arrivals at slow, and early arrivals at fast
# scaled to late by the derates, as the clock report reads them. A branch
# whose earliest flip-flop leads a ceiling by more than the trim at either
# corner gets one buffer ahead of its clock gate, or between its leaf buffer
# and its own registers when ungated. A branch is left as it is when the
# latest flip-flop that the buffer delays would then pass the ceiling at
# either corner, with the largest buffer delay seen so far. The ceiling
# starts at the latest flip-flop as the builder left it and rises only with
# the earliest, so that the spread stays within the skew target. The fast
# trim is the slow one scaled by the two skew targets.
proc clock_branches {port} {
    global subtree_latest branch_kind branch_registers
    set branches [dict create]
    set subtree_latest [dict create]
    set branch_kind [dict create]
    set branch_registers [dict create]
    set net_name [[[[ord::get_db_block] findBTerm $port] getNet] getName]
    set queue [list [list [get_nets $net_name] {} {}]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net branch above
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set next [get_nets -quiet -of_objects $output]
                if {$next eq "" || $next eq "NULL"} {
                    continue
                }
                set next_above [concat $above [list [get_full_name $pin]]]
                if {[get_property $cell is_clock_gate] || $branch eq "" || ![string match clock_gate* [lindex $branch 0]]} {
                    set kind [expr {[get_property $cell is_clock_gate] ? "clock_gate" : "leaf"}]
                    lappend queue [list $next [list $kind $pin] $next_above]
                } else {
                    lappend queue [list $next $branch $next_above]
                }
            } elseif {[get_property $pin is_register_clock] && ![get_property $cell is_memory] && $branch ne ""} {
                set slow_arrival [get_property $pin arrival_max_rise]
                set fast_arrival [get_property $pin arrival_min_rise]
                set branch_name [get_full_name [lindex $branch 1]]
                dict lappend branches $branch_name [list $slow_arrival $fast_arrival]
                dict set branch_kind $branch_name $branch
                dict lappend branch_registers $branch_name $pin
                # every buffer and gate above the register sees it in its subtree
                foreach owner $above {
                    if {[dict exists $subtree_latest $owner]} {
                        lassign [dict get $subtree_latest $owner] slow_high fast_high
                        dict set subtree_latest $owner [list [expr {max($slow_high, $slow_arrival)}] [expr {max($fast_high, $fast_arrival)}]]
                    } else {
                        dict set subtree_latest $owner [list $slow_arrival $fast_arrival]
                    }
                }
            }
        }
    }
    return $branches
}

proc column {pairs index} {
    return [lmap pair $pairs { lindex $pair $index }]
}

set fast_scale [expr {1.05 / 0.95}]
set trims [dict create \
    slow $clock_skew_trim \
    fast [expr {$clock_skew_trim * [dict get $clock_targets fast skew] / [dict get $clock_targets slow skew]}]]
set trim_delay [dict create slow 0.35 fast 0.16]
set insertion_margin [dict create slow 0.20 fast 0.10]
set ceiling_share 0.85
set trim_master [[ord::get_db] findMaster $clock_trim_buffer]
set trimmed 0
set trimmed_buffers {}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement

    # delay of the buffers of the rounds before, at each corner
    if {[llength $trimmed_buffers]} {
        set delays {slow {} fast {}}
        foreach name $trimmed_buffers {
            set input  [get_pins $name/A]
            set output [get_pins $name/X]
            dict lappend delays slow [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
            dict lappend delays fast [expr {$fast_scale * ([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise])}]
        }
        foreach corner {slow fast} {
            dict set trim_delay $corner [tcl::mathfunc::max {*}[dict get $delays $corner]]
        }
    }

    set branches [clock_branches clk]
    set latest   [dict create slow 0.0 fast 0.0]
    set earliest [dict create slow 1e9 fast 1e9]
    dict for {pin pairs} $branches {
        set slow_arrivals [column $pairs 0]
        set fast_arrivals [lmap value [column $pairs 1] { expr {$value * $fast_scale} }]
        dict set branches $pin [list [tcl::mathfunc::min {*}$slow_arrivals] [tcl::mathfunc::max {*}$slow_arrivals] \
            [tcl::mathfunc::min {*}$fast_arrivals] [tcl::mathfunc::max {*}$fast_arrivals]]
        dict set latest slow [expr {max([dict get $latest slow], [tcl::mathfunc::max {*}$slow_arrivals])}]
        dict set latest fast [expr {max([dict get $latest fast], [tcl::mathfunc::max {*}$fast_arrivals])}]
        dict set earliest slow [expr {min([dict get $earliest slow], [tcl::mathfunc::min {*}$slow_arrivals])}]
        dict set earliest fast [expr {min([dict get $earliest fast], [tcl::mathfunc::min {*}$fast_arrivals])}]
    }
    # The ceiling starts at the tree's latest and follows the earliest
    # flip-flop up, within most of the skew target and below the insertion
    # target.
    if {$round == 1} {
        set ceiling $latest
    }
    foreach corner {slow fast} {
        set raised [expr {min([dict get $earliest $corner] + $ceiling_share * [dict get $clock_targets $corner skew],
                              [dict get $clock_targets $corner insertion] - [dict get $insertion_margin $corner])}]
        dict set ceiling $corner [expr {max([dict get $ceiling $corner], $raised)}]
    }
    puts [format "skew trim round %d: slow %.3f to %.3f ns (ceiling %.3f), fast %.3f to %.3f ns (ceiling %.3f), trim buffer %.3f and %.3f ns" \
        $round [dict get $earliest slow] [dict get $latest slow] [dict get $ceiling slow] \
        [dict get $earliest fast] [dict get $latest fast] [dict get $ceiling fast] \
        [dict get $trim_delay slow] [dict get $trim_delay fast]]

    set early 0
    set blocked 0
    dict for {pin figures} $branches {
        lassign $figures slow_low slow_high fast_low fast_high
        lassign [dict get $branch_kind $pin] kind branch_pin
        # ahead of a clock gate, the buffer delays every register below it
        if {$kind eq "clock_gate"} {
            lassign [dict get $subtree_latest $pin] slow_high fast_high
            set fast_high [expr {$fast_high * $fast_scale}]
        }
        set slow_early [expr {$slow_low < [dict get $ceiling slow] - [dict get $trims slow]}]
        set fast_early [expr {$fast_low < [dict get $ceiling fast] - [dict get $trims fast]}]
        if {!$slow_early && !$fast_early} {
            continue
        }
        if {$slow_high + [dict get $trim_delay slow] > [dict get $ceiling slow] ||
            $fast_high + [dict get $trim_delay fast] > [dict get $ceiling fast]} {
            incr blocked
            continue
        }
        incr trimmed
        set buffer [odb::dbInst_create $block $trim_master clock_trim_$trimmed]
        set output [odb::dbNet_create $block clock_trim_net_$trimmed]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        if {$kind eq "clock_gate"} {
            set iterm [sta::sta_to_db_pin $branch_pin]
            set net   [$iterm getNet]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            $iterm connect $output
            lassign [[$iterm getInst] getLocation] x y
        } else {
            # A leaf buffer can drive lower buffers too: only its own
            # registers move behind the trim buffer.
            set net [[sta::sta_to_db_pin [get_pins -of_objects [get_cells -of_objects $branch_pin] -filter "direction == output"]] getNet]
            [$buffer findITerm A] connect $net
            set x 0
            set y 0
            set registers [dict get $branch_registers $pin]
            foreach register $registers {
                set iterm [sta::sta_to_db_pin $register]
                $iterm disconnect
                $iterm connect $output
                lassign [$iterm getAvgXY] found register_x register_y
                incr x $register_x
                incr y $register_y
            }
            set x [expr {$x / [llength $registers]}]
            set y [expr {$y / [llength $registers]}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend trimmed_buffers clock_trim_$trimmed
        incr early
    }
    puts "skew trim round $round: $early branches delayed, $blocked early branches without room"
    if {$early == 0} {
        break
    }
    legalize
}

# ------------------------------------------------------------------------------
#  Register port tree
# ------------------------------------------------------------------------------
# The builder can leave the reg_clk root buffer at one side of its leaf
# buffers, so that the nearest leaf's registers lead the others by the wire
# between them (about 50 ps at both corners). The root moves to the point
# whose farthest leaf buffer is nearest, which balances that wire.
proc reg_clk_spread {} {
    set arrivals {slow {} fast {}}
    foreach pin [all_registers -clock reg_clk -clock_pins -edge_triggered] {
        dict lappend arrivals slow [get_property $pin arrival_max_rise]
        dict lappend arrivals fast [expr {[get_property $pin arrival_min_rise] * 1.05 / 0.95}]
    }
    set spread {}
    foreach corner {slow fast} {
        set values [dict get $arrivals $corner]
        lappend spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    return $spread
}

estimate_parasitics -placement
lassign [reg_clk_spread] slow_spread fast_spread
set net [[$block findBTerm reg_clk] getNet]
set root NULL
while {$root eq "NULL" && $net ne "NULL"} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        break
    }
    set output [[lindex $buffers 0] getFirstOutput]
    set net [$output getNet]
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $iterm
        }
    }
    if {[llength $leaves] > 1} {
        set root [lindex $buffers 0]
    }
}
if {$root eq "NULL"} {
    error "cts.tcl: no reg_clk root buffer above two or more leaf buffers"
}

# centre of the leaves in 45-degree coordinates, where the Manhattan
# distance to the farthest leaf is least
set sums {}
set differences {}
foreach iterm $leaves {
    lassign [$iterm getAvgXY] found x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
}
set sum        [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
set root_master [$root getMaster]
set root_x [expr {($sum + $difference) / 2 - [$root_master getWidth] / 2}]
set root_y [expr {($sum - $difference) / 2 - [$root_master getHeight] / 2}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
legalize
estimate_parasitics -placement
lassign [reg_clk_spread] moved_slow moved_fast
puts [format "reg_clk root %s moved to its %d leaves: spread %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
    [$root getName] [llength $leaves] $slow_spread $moved_slow $fast_spread $moved_fast]

# ------------------------------------------------------------------------------
#  Trunk rule
# ------------------------------------------------------------------------------
source flow/trunk_rule.tcl
assign_trunk_rule {clk reg_clk}

# ------------------------------------------------------------------------------
#  Tree as built
# ------------------------------------------------------------------------------
# The port budgets follow the tree, so the SDC is read again once it is built.
read_sdc $sdc_file
estimate_parasitics -placement
write_summary $report_dir/9_cts_before_repair.txt
report_clock_skew -digits 3 > $report_dir/9_cts_skew.txt
write_db $build_dir/9_cts_tree.odb

# ------------------------------------------------------------------------------
#  Design rules and setup
# ------------------------------------------------------------------------------
# Hold is repaired in the next stage, one corner a session.
repair_design -slew_margin $repair_margin_pct -cap_margin $repair_margin_pct
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
legalize
check_placement -verbose
estimate_parasitics -placement

global_connect
write_summary $report_dir/9_cts_summary.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/9_cts_timing.txt

write_db $build_dir/9_cts_setup.odb

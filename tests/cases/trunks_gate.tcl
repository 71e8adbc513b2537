# ==============================================================================
#  trunks_gate.tcl
#  Net into clock gates redrawn at minimum width on Metal2/Metal3
# ==============================================================================
source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
source flow/trunk_rule.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech  [[$block getDataBase] getTech]

# the trunk with the most clock gates and nothing else among its loads
lassign [clock_network {clk}] network unknown
set chosen {}
set most   0
foreach name [lsort [dict keys $network]] {
    set loads [dict get $network $name]
    if {[dict get $loads gate] > $most && [dict get $loads clock] + [dict get $loads cell] + [dict get $loads data] == 0} {
        set chosen $name
        set most   [dict get $loads gate]
    }
}
if {$chosen eq ""} {
    error "trunks_gate.tcl: no net drives clock gates alone"
}
set net [$block findNet $chosen]

# driver and gate pins
set driver {}
set gates  {}
foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "trunks_gate.tcl: pin [[$iterm getInst] getName] of $chosen has no shape"
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [list $x $y]
    } elseif {[[[$iterm getInst] getMaster] getName] in $clock_gate_cells} {
        lappend gates [list $x $y]
    }
}
if {[llength $driver] == 0} {
    error "trunks_gate.tcl: $chosen has no driver"
}

set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set via2   {}
foreach via [$tech getVias] {
    if {[$via getBottomLayer] eq $metal2 && [$via getTopLayer] eq $metal3} {
        set via2 $via
        break
    }
}
if {$via2 eq ""} {
    error "trunks_gate.tcl: no via from Metal2 to Metal3"
}

# The rule goes, and the wires are drawn again at each layer's default
# width: from the driver along Metal2 to each gate's row, then along Metal3
# to its pin.
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
$net setNonDefaultRule NULL
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
lassign $driver driver_x driver_y
foreach gate $gates {
    lassign $gate gate_x gate_y
    $encoder newPath $metal2 ROUTED
    $encoder addPoint $driver_x $driver_y
    $encoder addPoint $driver_x $gate_y
    $encoder addTechVia $via2
    $encoder addPoint $gate_x $gate_y
}
$encoder end

puts [format "case_gate %s drives %d clock gates, redrawn on Metal2/Metal3 at %.2f and %.2f um without rule" \
    $chosen [llength $gates] [ord::dbu_to_microns [$metal2 getWidth]] [ord::dbu_to_microns [$metal3 getWidth]]]
write_db $::env(CASE_OUTPUT)

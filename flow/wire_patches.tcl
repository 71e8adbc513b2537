# ==============================================================================
#  wire_patches.tcl
#  Patch rectangles of a routed wire
# ==============================================================================

# The detailed router adds patches, rectangles that fill a via landing to the
# layer's minimum area, as RECT entries of a net's wire. The path iterator
# skips them, and the decoder's Tcl interface returns no rectangle for them
# (getRect takes its four deltas by reference). The decoder gives the layer
# and the point that a patch hangs from; the deltas are the four operands of
# the wire's own RECT opcode, the n-th RECT of the decoder being the n-th
# RECT opcode of the wire. Each patch comes back as
# {layer x0 y0 x1 y1} in database units.

set wire_rect_opcode    14
set wire_operand_opcode 11
set wire_opcode_mask    31

proc wire_patches {wire} {
    global wire_rect_opcode wire_operand_opcode wire_opcode_mask
    # opcode indices of the RECT entries, in order
    set length [$wire length]
    set rects  {}
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & $wire_opcode_mask) == $wire_rect_opcode} {
            lappend rects $index
        }
    }
    set patches {}
    if {[llength $rects] == 0} {
        return $patches
    }
    global wire_decoder
    if {![info exists wire_decoder]} {
        set wire_decoder [odb::dbWireDecoder]
    }
    set decoder $wire_decoder
    $decoder begin $wire
    set seen 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode != $::odb::dbWireDecoder_RECT} {
            continue
        }
        if {$seen >= [llength $rects]} {
            error "wire_patches.tcl: net [[$wire getNet] getName] decodes more patches than it holds"
        }
        set index [lindex $rects $seen]
        incr seen
        set deltas {}
        for {set operand 0} {$operand < 4} {incr operand} {
            set at [expr {$index + $operand}]
            if {$operand > 0 && ([$wire getOpcode $at] & $wire_opcode_mask) != $wire_operand_opcode} {
                error "wire_patches.tcl: net [[$wire getNet] getName] patch at $index has no operand $operand"
            }
            lappend deltas [$wire getData $at]
        }
        lassign [$decoder getPoint] x y
        lassign $deltas dx0 dy0 dx1 dy1
        lappend patches [list [[$decoder getLayer] getName] \
            [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
            [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
    }
    if {$seen != [llength $rects]} {
        error "wire_patches.tcl: net [[$wire getNet] getName] decodes $seen of [llength $rects] patches"
    }
    return $patches
}

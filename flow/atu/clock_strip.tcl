# ============================================================================
# clock_strip.tcl: the west strip's leaf buffers as branches of the root
# ============================================================================

# The host credit output registers stand in the strip west of the
# partition column (place.tcl) on a leaf buffer of their own, whose parent
# stands east of the column among the top's registers. Their clock
# crossed the column after every level of the register tree and reached
# them 139 ps after the mean of the port registers at SS (top-signoff-4),
# where 44 ps is allowed. Each leaf buffer whose registers all stand west
# of the column leaves the register tree and becomes a branch of the root,
# through a buffer of its own beside the column's east edge that drives
# the wire across it. The branch balance that follows pads the new branch
# to the others, as it does every branch on the root.
#
# Needs clock_balance.tcl for the walk of a branch's sinks.

namespace eval clock_strip {}

# Leaf buffers behind a branch head whose every sink stands west of x
proc clock_strip::leaves {head x_limit} {
    set west {}
    set east {}
    foreach sink [clock_balance::sinks $head] {
        set leaf [[[$sink getNet] getFirstOutput] getInst]
        lassign [[$sink getInst] getLocation] x y
        if {$x < $x_limit} {
            if {$leaf ni $west} {
                lappend west $leaf
            }
        } elseif {$leaf ni $east} {
            lappend east $leaf
        }
    }
    return [lmap leaf $west {if {$leaf in $east} continue; set leaf}]
}

# Returns the new branch buffers.
proc clock_strip::split {root x_min x_max} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set dbu    [$block getDbUnitsPerMicron]
    set heads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[clock_balance::kind [$iterm getInst]] ne "buffer" ||
            [string match core_clock_gates_* $name] || [string match core_clock_lanes* $name]} continue
        lappend heads $iterm
    }
    set buffers {}
    foreach head $heads {
        foreach leaf [clock_strip::leaves $head $x_min] {
            lassign [$leaf getLocation] x y
            set n      [llength $buffers]
            set net    [odb::dbNet_create $block clock_strip_$n]
            set buffer [odb::dbInst_create $block $master clock_strip_${n}_buffer]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $root
            [$buffer findITerm Y] connect $net
            [$leaf findITerm A] connect $net
            $buffer setLocation [expr {$x_max + $dbu}] $y
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            utl::info FLW 960 [format "West strip: %s and its %d registers on the root through %s." \
                                   [$leaf getName] [llength [clock_balance::sinks [$leaf findITerm A]]] \
                                   [$buffer getName]]
        }
    }
    return $buffers
}

# ============================================================================
# gate_drivers.tcl: clock gates driven from a buffer at their centre
# ============================================================================

# Hung straight on the clock root, the clock gates saw 160 to 170 ps of
# slew at TT over the wire from the root. Each root's gates get one buffer
# at their centre, and the register tree behind the root gets one delay
# stage beside the root, so that both branches gain about one stage.
# Returns the nets whose pins changed.

namespace eval gate_drivers {}

proc gate_drivers::insert {root_name cell} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set root  [$block findNet $root_name]
    set root_driver [[$root getFirstOutput] getInst]

    set gates {}
    set others {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend others $iterm
        }
    }

    set changed [list $root]
    foreach {kind loads} [list gate $gates tree $others] {
        set net [odb::dbNet_create $block ${root_name}_$kind]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$db findMaster $cell] ${root_name}_${kind}_buffer]
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {$kind eq "gate"} {
            $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        } else {
            $buffer setLocation {*}[$root_driver getLocation]
        }
        $buffer setPlacementStatus PLACED
        lappend changed $net
    }
    utl::info FLW 936 "Gate drivers of $root_name: [llength $gates] gates and [llength $others] tree roots behind new buffers."
    return $changed
}

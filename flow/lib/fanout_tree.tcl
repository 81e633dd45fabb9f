# ============================================================================
# fanout_tree.tcl: buffer tree for a static net of high fanout
# ============================================================================

# The scan enable reaches every scan flop. Held constant by case analysis
# in the functional constraints, it is left alone by repair_design, and
# one net of 4,000 pins slows the detailed router and breaks the slew limit
# in shift mode. Its loads are grouped by location, west to east, and each
# group gets a buffer at its centre, level by level up to the port buffer.
proc fanout_tree {net_name levels} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set level 0
    foreach {cell size} $levels {
        incr level
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $net_name]] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $pin]
            }
        }
        if {[llength $loads] <= $size} break

        set loads [lsort -integer -index 0 $loads]
        set groups [expr {int(ceil([llength $loads] / double($size)))}]
        set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set g 0} {$g < $groups} {incr g} {
            set group [lrange $loads [expr {$g * $per_group}] [expr {($g + 1) * $per_group - 1}]]
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load x y pin
                lappend pins $pin
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group]
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
                -buffer_name ${net_name}_tree_${level}_$g -net_name ${net_name}_tree_${level}_$g
        }
        utl::info FLW 931 "Fanout tree of $net_name: level $level with $groups buffers."
    }
}

# ============================================================================
# fanout_tree.tcl: buffer tree for a static net of high fanout
# ============================================================================

# The scan enable reaches every scan flop. Held constant by case analysis
# in the functional constraints, it is left alone by repair_design, and
# one net of 4,000 pins slows the detailed router and breaks the slew limit
# in shift mode. Its loads are grouped by location, west to east, and each
# group gets a buffer at its centre, level by level up to the port buffer.
# With split xy the loads are cut in halves along the longer side of their
# box until each group fits, and each buffer stands on the load nearest the
# group's centre, so that none lands in a keep-out between the loads.
proc fanout_tree {net_name levels {split x}} {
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

        if {$split eq "xy"} {
            set group_list [fanout_tree_halves $loads $size]
        } else {
            set loads [lsort -integer -index 0 $loads]
            set groups [expr {int(ceil([llength $loads] / double($size)))}]
            set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
            set group_list {}
            for {set g 0} {$g < $groups} {incr g} {
                lappend group_list [lrange $loads [expr {$g * $per_group}] [expr {($g + 1) * $per_group - 1}]]
            }
        }
        set groups [llength $group_list]
        set g 0
        foreach group $group_list {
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
            set centre_x [expr {$sum_x / $count}]
            set centre_y [expr {$sum_y / $count}]
            if {$split eq "xy"} {
                set best inf
                foreach load $group {
                    lassign $load x y
                    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                    if {$distance < $best} {
                        set best $distance
                        set spot [list $x $y]
                    }
                }
                lassign $spot centre_x centre_y
            }
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
                -buffer_name ${net_name}_tree_${level}_$g -net_name ${net_name}_tree_${level}_$g
            incr g
        }
        utl::info FLW 931 "Fanout tree of $net_name: level $level with $groups buffers."
    }
}

# Loads ({x y pin} each) cut in two along the longer side of their box,
# the halves sized so that every group ends up with at most size loads
proc fanout_tree_halves {loads size} {
    set count [llength $loads]
    if {$count <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set groups [expr {int(ceil($count / double($size)))}]
    set first [expr {int(ceil($count * ($groups / 2) / double($groups)))}]
    return [concat [fanout_tree_halves [lrange $loads 0 [expr {$first - 1}]] $size] \
                [fanout_tree_halves [lrange $loads $first end] $size]]
}

# ============================================================================
# place.tcl: top level host credit registers held for placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Host credit registers
# ============================================================================

# With the column kept free of cells, global placement pulled the register
# that sums the credit returns into the west strip beside the count, so
# every return crossed the column. The output register and the ready bit
# are set in the strip by the host_credit pins, and the sum register and
# the count with their adders just east of the column at the same height.
# All are held for global placement only, so that the column is crossed
# between the count and the output register. Left free, the count's adder
# spread along the open rows above the column. Held east of the column
# beside the sum register (top-grt-4), the output register's port path
# crossed the column unbuffered, since no cell stands on it, and missed
# its output budget by 329 ps at SS after global routing; in the strip,
# the clock crosses instead, and comes 141 ps after the mean of the port
# registers (top-signoff-3).

# Cells of a register and of its D cone back to the nearest flops. Nets
# of more than eight loads, such as the reset tree, are not followed.
proc register_cone {pattern} {
    set cells {}
    set frontier {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend cells $inst
            lappend frontier [$inst findITerm D]
        }
    }
    while {[llength $frontier]} {
        set iterm [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 9} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || $inst in $cells} continue
            lappend cells $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend frontier $input
                }
            }
        }
    }
    return $cells
}

# Cells in rows of the given width, downward from a height, held there
proc hold_cells {cells x_start width y_start} {
    set row_height [[[lindex $cells 0] getMaster] getHeight]
    set x $x_start
    set y [expr {$y_start - $row_height}]
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $x_start + $width} {
            set x $x_start
            set y [expr {$y - $row_height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::held_cells [$inst getName]
        set x [expr {$x + $cell_width}]
    }
}

set column_x_min inf
set column_x_max -inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "atu_lane"} {
        set column_x_min [expr {min($column_x_min, [[$inst getBBox] xMin])}]
        set column_x_max [expr {max($column_x_max, [[$inst getBBox] xMax])}]
    }
}
set core     [$block getCoreArea]
set credit_y [[[$block findBTerm {host_credit[15]}] getBBox] yMin]
set ::held_cells {}

# The count's cones are traced first, so that a buffer shared by the
# count's adder and the output register stays with the adder. Names hold
# their brackets escaped.
set sum_cells {}
foreach inst [concat [register_cone u_front.u_host_credit.increment*] \
                  [register_cone {u_front.u_host_credit.returned\\\[*}]] {
    if {$inst ni $sum_cells} {
        lappend sum_cells $inst
    }
}
hold_cells $sum_cells [expr {$column_x_max + round(3.0 * $dbu)}] [expr {round(8.0 * $dbu)}] $credit_y

set output_cells {}
foreach inst [concat [register_cone u_front.u_host_credit.returned_out*] \
                  [register_cone u_front.u_host_credit.ready*]] {
    if {$inst ni $sum_cells && $inst ni $output_cells} {
        lappend output_cells $inst
    }
}
hold_cells $output_cells [$core xMin] [expr {$column_x_min - [$core xMin]}] $credit_y

utl::info FLW 914 [format "Host credit: %d output cells held west of x %.3f um, %d sum cells east of x %.3f um." \
                       [llength $output_cells] [expr {$column_x_min / double($dbu)}] \
                       [llength $sum_cells] [expr {$column_x_max / double($dbu)}]]

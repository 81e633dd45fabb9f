# ============================================================================
# repeaters.tcl: repeaters on long nets that timing repair leaves alone
# ============================================================================

# The functional constraints hold scan_clk and the chain inputs by case
# analysis, so repair_design sees no slew on their nets and leaves them as
# placed. On the top, scan_in[21] reached its chain's first flop 250 um
# away with 426 ps of slew at the slow corner, and the scan_clk port
# buffer reached the test clock mux 190 um away with 359 ps (top-final-2,
# against 320). Such a net gets a chain of buffers on the straight line
# from its driver to its one load, one for each spacing of Manhattan
# distance; the detailed placer legalizes them afterwards.

# repeat_net NET SPACING_UM MASTER PREFIX gives the number of buffers added.
proc repeat_net {net spacing master prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        return 0
    }
    set load [lindex $loads 0]
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($distance / ($spacing * $dbu))) - 1}]
    if {$count < 1} {
        return 0
    }
    set cell [[ord::get_db] findMaster $master]
    set current $net
    for {set k 1} {$k <= $count} {incr k} {
        set name ${prefix}_$k
        set output [odb::dbNet_create $block ${name}_out]
        set buffer [odb::dbInst_create $block $cell $name]
        [$buffer findITerm A] connect $current
        [$buffer findITerm Y] connect $output
        set x [expr {int($x0 + ($x1 - $x0) * $k / double($count + 1))}]
        set y [expr {int($y0 + ($y1 - $y0) * $k / double($count + 1))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set current $output
    }
    $load connect $current
    return $count
}

# Repeaters on the nets between the named ports and their port buffers:
# after the buffer of an input, before the buffer of an output.
proc repeat_port_nets {patterns spacing master} {
    set block [ord::get_db_block]
    set added 0
    set nets 0
    foreach bterm [$block getBTerms] {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set match 1
            }
        }
        if {!$match || [$bterm getNet] eq "NULL"} continue
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set net [[$buffer findITerm Y] getNet]
        } else {
            set net [[$buffer findITerm A] getNet]
        }
        if {$net eq "NULL"} continue
        set prefix repeater_[string map {[ _ ] {}} [$bterm getName]]
        set count [repeat_net $net $spacing $master $prefix]
        if {$count} {
            incr added $count
            incr nets
        }
    }
    utl::info FLW 950 "Repeaters: $added buffers on $nets port nets."
    return $added
}

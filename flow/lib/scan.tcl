# ============================================================================
# scan.tcl: scan flop swap and chain stitching
# ============================================================================

# The flow's own scan insertion crashes on ASAP7, so flops are swapped and
# stitched in the database. SDFH and SDFL have only QN, so every chain
# inverts, and no scan flop has an asynchronous reset, so reset
# synchronizers stay plain.

namespace eval scan {
    variable roots {}
}

# Scan twin of a plain flop, DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L,
# and of a falling-edge flop, DFFLQNx1_ASAP7_75t_R to SDFLx1_ASAP7_75t_R
proc scan::twin {name} {
    if {![regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
        return ""
    }
    return SDF${edge}x${drive}_ASAP7_75t_$vt
}

proc scan::flops {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match SDF\[HL\]* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc scan::falling {inst} {
    return [string match SDFL* [[$inst getMaster] getName]]
}

# ============================================================================
# Swap
# ============================================================================

proc scan::replace {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]

    set plain {}
    foreach inst [$block getInsts] {
        set twin [scan::twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
            lappend plain [list $inst $twin]
        }
    }

    foreach pair $plain {
        lassign $pair inst twin
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
    }

    global_connect
    utl::info FLW 901 "Scan: [llength $plain] flops swapped for scan flops."
}

# ============================================================================
# Clock domains
# ============================================================================

# Root port of the clock at a flop, among the functional clock ports. The
# search runs back through buffers, clock gates (CLK only) and the test
# clock mux, and stops at registers.
proc scan::clock_root {iterm ports} {
    variable roots
    set start [$iterm getNet]
    if {[dict exists $roots $start]} {
        return [dict get $roots $start]
    }

    set root ""
    set queue [list $start]
    set seen {}
    while {[llength $queue] && $root eq ""} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1

        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $ports} {
                set root [$bterm getName]
            }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                lappend queue [[$inst findITerm CLK] getNet]
            } elseif {[$master findMTerm CLK] eq "NULL"} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend queue [$input getNet]
                    }
                }
            }
        }
    }

    dict set roots $start $root
    return $root
}

# ============================================================================
# Stitching
# ============================================================================

# Serpentine order over bands of rows, west to east and back
proc scan::order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $item 2]
    }
    return $sorted
}

# Falling-edge flops lead their chain. Behind a rising-edge flop, one
# would take the value that flop has just loaded in the same shift cycle,
# and a bit would be lost.
proc scan::falling_first {chain} {
    set falling {}
    set rising {}
    foreach inst $chain {
        if {[scan::falling $inst]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    return [concat $falling $rising]
}

# A chain must not start or end on a synchronizer's first stage, where a
# shifted value would cross into another domain. Such an end changes place
# with a neighbour of the same clock edge.
proc scan::clear_ends {chain} {
    set last [expr {[llength $chain] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        set inst [lindex $chain $end]
        if {![string match */stage1* [$inst getName]]} continue
        for {set next [expr {$end + $step}]} {$next >= 0 && $next <= $last} {incr next $step} {
            set other [lindex $chain $next]
            if {![string match */stage1* [$other getName]] &&
                [scan::falling $other] == [scan::falling $inst]} {
                lset chain $end $other
                lset chain $next $inst
                break
            }
        }
    }
    return $chain
}

proc scan::port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan::output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL. The tie cell, and a port buffer
# put in front of it, are removed once they drive nothing.
proc scan::drop_driver {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq ""} return

    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        scan::drop_driver $input
    }
}

# chains: {clock_port first_bit count} for each group of chains
proc scan::stitch {chains {band 2.16}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ports {}
    foreach spec $chains {
        lappend ports [lindex $spec 0]
    }

    set domains {}
    foreach inst [scan::flops $block] {
        set root [scan::clock_root [$inst findITerm CLK] $ports]
        if {$root eq ""} {
            utl::error FLW 902 "Scan: no functional clock reaches [$inst getName]."
        }
        dict lappend domains $root $inst
    }

    foreach spec $chains {
        lassign $spec root first count
        set flops [scan::order [dict get $domains $root] [expr {$band * $dbu}]]
        set length [expr {int(ceil([llength $flops] / double($count)))}]

        for {set k 0} {$k < $count} {incr k} {
            set bit [expr {$first + $k}]
            set chain [lrange $flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
            set chain [scan::clear_ends [scan::falling_first $chain]]

            set previous [scan::port_net $block "scan_in\[$bit\]"]
            foreach inst $chain {
                [$inst findITerm SI] connect $previous
                set previous [scan::output_net $block $inst]
            }

            set out [$block findBTerm "scan_out\[$bit\]"]
            set tied [$out getNet]
            $out disconnect
            $out connect $previous
            if {$tied ne "NULL"} {
                scan::drop_driver $tied
            }
            set falling 0
            foreach inst $chain {
                incr falling [scan::falling $inst]
            }
            utl::info FLW 903 "Scan: chain $bit on $root holds [llength $chain] flops, $falling on the falling edge first."
        }
    }
}

# ============================================================================
# chain_ends.tcl: scan chain ends moved next to their output pins
# ============================================================================

# The chains are stitched in serpentine order, so a chain can end far from
# its scan_out pin, and the output budget then fails on the wire. The last
# flop changes place in the chain with the flop of the same clock edge that
# stands nearest the pin. Only SI pins and the pin move between nets,
# before hold repair, while every link is still a plain wire from QN.

namespace eval chain_ends {}

# Net that a flop's QN drives onward in the chain, or "" if the link holds
# anything but one SI pin
proc chain_ends::next_link {inst} {
    set found ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            if {$found ne ""} {
                return ""
            }
            set found $iterm
        }
    }
    return $found
}

proc chain_ends::move {port} {
    set block [ord::get_db_block]

    # Back from the pin through buffers to the last flop
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    while {1} {
        set last [[$net getFirstOutput] getInst]
        if {[string match SDF* [[$last getMaster] getName]]} {
            break
        }
        set net [[$last findITerm A] getNet]
    }

    # Nearest flop of the same cell edge that sits inside the chain
    set pin_box [[$block findBTerm $port] getBBox]
    set edge [string index [[$last getMaster] getName] 3]
    set previous_net [[$last findITerm SI] getNet]
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF$edge* $master] || $inst eq $last} continue
        if {[string match *sync* [$inst getName]]} continue
        set next [chain_ends::next_link $inst]
        if {$next eq "" || [$next getInst] eq $last} continue
        if {[[$inst findITerm QN] getNet] eq $previous_net} continue
        if {[scan::clock_root [$inst findITerm CLK] {core_clk lane_rclk}] ne
            [scan::clock_root [$last findITerm CLK] {core_clk lane_rclk}]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::warn FLW 935 "Chain end of $port: no flop to take its place."
        return
    }

    # Swap the two places in the chain
    set next [chain_ends::next_link $best]
    set best_previous [[$best findITerm SI] getNet]
    [$best findITerm SI] connect $previous_net
    [$last findITerm SI] connect $best_previous
    $next connect [[$last findITerm QN] getNet]

    # The pin hangs straight on the new last flop, and the repeaters that
    # led to it from the old one are removed once they drive nothing. A
    # port buffer is put at the pin afterwards.
    set net [$bterm getNet]
    $bterm disconnect
    $bterm connect [[$best findITerm QN] getNet]
    while {![llength [$net getITerms]] || [llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $input
    }
    utl::info FLW 933 "Chain end of $port: [$last getName] changes place with [$best getName]."
}

# ============================================================================
# clock_balance.tcl: clock branches padded to the partitions' latency
# ============================================================================

namespace eval clock_balance {}

# The trunks' scan_clk gates count as dummies: their partitions' pins
# count through the core_clk pins beside them.
proc clock_balance::kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]] || [string match *_scan_gate [$inst getName]]} {
        return dummy
    } elseif {[string match BUF* $master]} {
        return buffer
    } elseif {[string match ICG* $master]} {
        return gate
    } elseif {$master eq "atu_lane"} {
        return partition
    }
    return sink
}

# Register, macro and partition clock pins behind a clock pin, through
# buffers and clock gates
proc clock_balance::sinks {iterm} {
    set inst [$iterm getInst]
    switch [clock_balance::kind $inst] {
        dummy {
            return {}
        }
        buffer {
            set output [$inst findITerm Y]
        }
        gate {
            set output [$inst findITerm GCLK]
        }
        default {
            return [list $iterm]
        }
    }
    set found {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend found {*}[clock_balance::sinks $load]
        }
    }
    return $found
}

# Latest rising arrival at a pin over the loaded corners, in ps
proc clock_balance::arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL" && $path ne ""} {
            set latest [expr {[$path arrival] * 1e12}]
        }
    }
    return $latest
}

# Mean clock arrival of the sinks behind a pin. A partition's pin counts
# with the latency of the partition's own tree.
proc clock_balance::mean {iterm} {
    set sum 0.0
    set count 0
    foreach sink [clock_balance::sinks $iterm] {
        set arrival [clock_balance::arrival $sink]
        if {$arrival eq ""} continue
        if {[clock_balance::kind [$sink getInst]] eq "partition"} {
            set arrival [expr {$arrival + $::clock_balance::partition_latency}]
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        return ""
    }
    return [expr {$sum / $count}]
}

# A chain of buffers in front of one pin, beside its instance. Each
# buffer's output net takes a name of its own: a SPEF reader takes a node
# "name:n" of a net that shares its name with an instance for a pin of that
# instance, and dropped 2,002 such nodes of the top's extraction (top-final-1).
proc clock_balance::delay {iterm count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_balance::delay_cell]
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    for {set i 0} {$i < $count} {incr i} {
        set name clock_delay_[incr ::clock_balance::delays]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        set buffer [odb::dbInst_create $block $master $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $iterm connect $net
}

# ============================================================================
# gate_tree.tcl: clock gates hung straight on their root
# ============================================================================

# The tree builder gives the clock gates a tree of their own, three stages
# deep although they stand within a few microns of each other, and then
# delays the register tree by as many stages to balance it. Each gate is
# moved onto the root net, the gate tree is dropped, and the delay stages
# that led to the register tree are taken out again.

namespace eval gate_tree {}

proc gate_tree::drop {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} {
            odb::dbInst_destroy $load
        } elseif {$load ne $inst} {
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Loads of a net other than its driver and the tree builder's dummy loads
proc gate_tree::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc gate_tree::is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc gate_tree::flatten {root_name} {
    set block [ord::get_db_block]
    set root  [$block findNet $root_name]

    # Gates and buffers under the root, down to the gates
    set buffers {}
    set gates {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [gate_tree::loads $net] {
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lappend gates $iterm
            } elseif {[gate_tree::is_buffer $inst]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    foreach iterm $gates {
        $iterm connect $root
    }

    # Buffers and dummy loads left with nothing to drive
    set dropped 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $buffers {
            set output [[$inst findITerm Y] getNet]
            if {![llength [gate_tree::loads $output]]} {
                foreach iterm [$output getITerms] {
                    if {[string match clkload* [[$iterm getInst] getName]]} {
                        odb::dbInst_destroy [$iterm getInst]
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr dropped
                set changed 1
            } else {
                lappend kept $inst
            }
        }
        set buffers $kept
    }

    # Single-load buffers between the root and the register tree
    set changed 1
    while {$changed} {
        set changed 0
        foreach iterm [gate_tree::loads $root] {
            set inst [$iterm getInst]
            if {[gate_tree::is_buffer $inst] &&
                [llength [gate_tree::loads [[$inst findITerm Y] getNet]]] == 1} {
                gate_tree::drop $inst
                incr dropped
                set changed 1
                break
            }
        }
    }
    utl::info FLW 932 "Gate tree of $root_name: [llength $gates] gates on the root, $dropped buffers removed."
}

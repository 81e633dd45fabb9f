# ============================================================================
# synth.tcl: clock gate cells and kept synchronizers
# ============================================================================

# The front end gives every wrapper instance a module of its own, named
# after the wrapper and its path.
proc modules_named {prefix} {
    set found {}
    foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
        if {[string match "${prefix}*" $module]} {
            lappend found $module
        }
    }
    return $found
}

# Clock gates
# The wrapper's latch model becomes the kit's integrated clock gate, with
# its test enable on SE.
read_verilog -overwrite $::env(CLOCK_GATE_MAP)
foreach module [modules_named {atu_clock_gate$}] {
    chtype -map $module atu_clock_gate
}

# Synchronizers
# Each synchronizer keeps its own module, so no flop of it is merged with
# an equal register or dropped.
foreach module [concat [modules_named {atu_sync2}] [modules_named {atu_reset_sync}]] {
    setattr -mod -set keep_hierarchy 1 $module
}

hierarchy -top $::env(DESIGN_NAME)

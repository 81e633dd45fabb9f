# ============================================================================
# clock.tcl: top level clock tree settings
# ============================================================================

set_wire_rc -clock -layer M5

# The tree builder hangs macros on a tree of their own, which clocks the
# SRAMs well before the flops beside them. Their clock pins leave the net
# for the build and join the register tree afterwards in eco.tcl.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fake* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                lappend ::ram_clock_pins [list $iterm [$iterm getNet]]
                $iterm disconnect
            }
        }
    }
}

# ============================================================================
# clock.tcl: top level clock tree settings
# ============================================================================

set_wire_rc -clock -layer M5

# ============================================================================
# Clock root
# ============================================================================

# Synthesis builds the core clock mux from an AO21x1, and the tree builder
# moves a root driver to the middle of its sinks, 100 um from the pin. The
# mux is sized up and held beside the pin, with a strong root buffer after
# it. The buffer is made in the database, since the tree builder skips a
# net whose buffer came from insert_buffer.
set block [ord::get_db_block]
set db    [ord::get_db]
set pin   [$block findBTerm core_clk]
set mux   [[lindex [[$pin getNet] getITerms] 0] getInst]
$mux swapMaster [$db findMaster AO21x2_ASAP7_75t_L]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[[$block getCoreArea] yMax] - 2 * [[$mux getMaster] getHeight]}]
$mux setLocation $x $y

set tree   [[$mux findITerm Y] getNet]
set root   [odb::dbNet_create $block core_clock_root]
$root setSigType CLOCK
set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] core_clock_root_buffer]
foreach iterm [$tree getITerms] {
    if {[$iterm getInst] ne $mux} {
        $iterm connect $root
    }
}
[$buffer findITerm A] connect $tree
[$buffer findITerm Y] connect $root
$buffer setLocation $x [expr {$y - [[$mux getMaster] getHeight]}]
$buffer setPlacementStatus PLACED
global_connect
detailed_placement
$mux setPlacementStatus FIRM
$buffer setPlacementStatus FIRM

# ============================================================================
# SRAM clock pins
# ============================================================================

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

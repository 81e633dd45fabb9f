# ============================================================================
# clock.tcl: top level clock tree settings
# ============================================================================

set_wire_rc -clock -layer M5

# ============================================================================
# Port buffers and scan enable tree
# ============================================================================

# The clock ports get their buffers after the tree (eco.tcl), since the
# tree builder stops at a clock mux behind a buffer.
set port_buffer_skip {core_clk scan_clk}
for {set i 0} {$i < 8} {incr i} {
    lappend port_buffer_skip "lane_rclk\[$i\]"
}
source $::env(FLOW_LIB)/port_buffers.tcl
source $::env(FLOW_LIB)/fanout_tree.tcl

# scan_en reaches 11,000 pins over the whole core, and the partition
# column splits the loads into two areas, so they are grouped in both
# dimensions.
set enable_buffer [[lindex [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] 0] getInst]
fanout_tree [[[$enable_buffer findITerm Y] getNet] getName] \
    {BUFx4f_ASAP7_75t_R 24 BUFx12f_ASAP7_75t_R 12 BUFx12f_ASAP7_75t_R 12} xy
$enable_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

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

# ============================================================================
# Clock gates
# ============================================================================

# Synthesis maps every gate to ICGx1, which put 150 ps of slew on the
# branch below it at the slow corner.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
    }
}

# ============================================================================
# Legalize and hold the roots
# ============================================================================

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

# ============================================================================
# Partition scan clock pins
# ============================================================================

# Each partition's scan_clk pin takes the core clock gated by scan_mode,
# from a gate that synthesis may build from any point of the test clock
# mux. The pins and their gate leave the netlist for the tree build, and
# eco.tcl gives each partition trunk a gate of its own, fed from the trunk
# net, so that the partitions see scan_clk at the latency at which they
# see core_clk.
set block [ord::get_db_block]
set ::lane_scan_clock_pins {}
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "atu_lane"} {
        set iterm [$inst findITerm scan_clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::lane_scan_clock_pins $iterm
        $iterm disconnect
        if {[$net getFirstOutput] ne "NULL"} {
            dict set gates [[[$net getFirstOutput] getInst] getName] $net
        }
    }
}
set removed 0
dict for {name net} $gates {
    if {![llength [$net getITerms]] || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
        incr removed
    }
}
utl::info FLW 949 "[llength $::lane_scan_clock_pins] partition scan_clk pins taken off their gate, $removed gates removed."

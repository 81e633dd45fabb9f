# ============================================================================
# clock.tcl: lane partition clock roots before the tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Port buffers
# ============================================================================

# The tree builder stops at a clock mux behind a buffer and then builds no
# tree above the clock gates, so the clock ports get their buffers after
# the tree (eco.tcl).
set port_buffer_skip {core_clk lane_rclk}
source $::env(FLOW_LIB)/port_buffers.tcl
source $::env(FLOW_LIB)/fanout_tree.tcl

set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
fanout_tree [[[$enable_buffer findITerm Y] getNet] getName] \
    {BUFx4f_ASAP7_75t_R 24 BUFx12f_ASAP7_75t_R 12}
$enable_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_R]

# ============================================================================
# Test clock muxes
# ============================================================================

# The placer put both muxes beside the scan pins on the east edge, so the
# lane clock crossed the partition twice, and the tree builder moves a
# root driver to the middle of its sinks. Each mux is placed beside its
# clock pin, sized up and held there, with a strong root buffer after it.
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set roots {}
foreach port {core_clk lane_rclk} {
    set pin [$block findBTerm $port]
    set mux [[lindex [[$pin getNet] getITerms] 0] getInst]
    $mux swapMaster [$db findMaster AO21x2_ASAP7_75t_R]
    set box [$pin getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * [[$mux getMaster] getWidth])}]
    set y [$box yMin]
    $mux setLocation $x $y

    # Made in the database, since the tree builder skips a net whose buffer
    # came from insert_buffer.
    set tree [[$mux findITerm Y] getNet]
    set root [odb::dbNet_create $block ${port}_root]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_R] ${port}_root_buffer]
    foreach iterm [$tree getITerms] {
        if {[$iterm getInst] ne $mux} {
            $iterm connect $root
        }
    }
    [$buffer findITerm A] connect $tree
    [$buffer findITerm Y] connect $root
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend roots $mux $buffer
}

# ============================================================================
# Clock gates
# ============================================================================

# Synthesis maps every gate to ICGx1, which drives the root buffer of its
# branch slowly enough to add a stage to the gated side.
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
foreach inst $roots {
    $inst setPlacementStatus FIRM
}

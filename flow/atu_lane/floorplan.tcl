# ============================================================================
# floorplan.tcl: lane partition outline, pins and power grid
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# The height is one slot of the top's partition column (81 rows), chosen
# with the top's die so that the region east of the column comes to about
# 48% utilization. The core stays one row and ten sites inside it, because
# rails on the die edge lose their vias. The width gives 58% utilization to
# the scan netlist.
set row_height 0.27
set site_width 0.054
set height     [expr {81 * $row_height}]
set margin_x   [expr {10 * $site_width}]
set margin_y   $row_height
set target     0.58

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core_height [expr {$height - 2 * $margin_y}]
set core_width  [expr {ceil($cell_area / $target / $core_height / (2 * $site_width)) * 2 * $site_width}]
set width       [expr {$core_width + 2 * $margin_x}]
utl::info FLW 910 [format "Lane outline %.3f x %.3f um for %.1f um2 of cells." $width $height $cell_area]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ============================================================================
# Pins
# ============================================================================

# Lane pins on the west edge, with the clock in the middle of its bus
set lane_data {}
for {set i 0} {$i < 64} {incr i} {
    lappend lane_data "lane_data\[$i\]"
}
set west [concat lane_rst_n lane_valid [lrange $lane_data 0 31] lane_rclk [lrange $lane_data 32 63]]

# Core side and scan pins on the east edge, core clock in the middle
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $west && $name ne "core_clk" && [$bterm getSigType] ni {POWER GROUND}} {
        lappend east $name
    }
}
set east [lsort -dictionary $east]
set middle [expr {[llength $east] / 2}]
set east [concat [lrange $east 0 [expr {$middle - 1}]] core_clk [lrange $east $middle end]]

# Each edge's pins are spread evenly over its M4 tracks, a row clear of the
# corners. Packed at the least distance of two tracks, they had crowded
# 128 nets into the middle 12 um of the east edge, where the detailed
# router could not reach the pins past their buffers.
set layer  [[ord::get_db_tech] findLayer $::env(IO_PLACER_H)]
set tracks {}
foreach track [[$block findTrackGrid $layer] getGridY] {
    if {$track >= $margin_y * $dbu && $track <= ($height - $margin_y) * $dbu} {
        lappend tracks $track
    }
}
set pin_width [$layer getWidth]
set pin_depth [expr {round(0.084 * $dbu)}]
foreach {pins x} [list $west [expr {$pin_depth / 2.0}] $east [expr {$width * $dbu - $pin_depth / 2.0}]] {
    set count [llength $pins]
    set step  [expr {([llength $tracks] - 1) / double($count - 1)}]
    for {set i 0} {$i < $count} {incr i} {
        set y [lindex $tracks [expr {round($i * $step)}]]
        place_pin -pin_name [lindex $pins $i] -layer $::env(IO_PLACER_H) \
            -location [list [expr {$x / $dbu}] [expr {$y / double($dbu)}]] \
            -pin_size [list [expr {$pin_depth / double($dbu)}] [expr {$pin_width / double($dbu)}]]
    }
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# ============================================================================
# Power grid
# ============================================================================

# M1 and M2 rails, M5 and M6 straps, supply pins on M6 for the top's M7
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.540
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

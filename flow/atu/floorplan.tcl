# ============================================================================
# floorplan.tcl: top level outline, macros, pins and power grid
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of a master, in the dictionary order of their names
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# ============================================================================
# Outline
# ============================================================================

# The eight partitions stack in one column with 2.16 um (eight rows) of
# plain channel between them. The die is twice as wide as it is tall.
# place_macro puts every macro origin on the 48 nm grid of the M4 and M5
# tracks, so the core edges lie on rows that are also on that grid (every
# 2.16 um), and the column gets one grid step per partition of room.
set row_height 0.27
set site_width 0.054
set grid       0.048
set lane       [$db findMaster atu_lane]
set lane_width  [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]
set channel     [expr {8 * $row_height}]
set edge        [expr {8 * $row_height}]
set strip       [expr {round(5.0 / $site_width) * $site_width}]

set column [expr {8 * ($lane_height + $grid) + 7 * $channel}]
set height [expr {ceil($column / $edge - 1e-6) * $edge + 2 * $edge}]
set width  [expr {round(2 * $height / (2 * $site_width)) * 2 * $site_width}]
utl::info FLW 911 [format "Top outline %.3f x %.3f um, partitions %.3f x %.3f um." $width $height $lane_width $lane_height]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $edge $edge [expr {$width - $edge}] [expr {$height - $edge}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ============================================================================
# Partitions
# ============================================================================

# Lane 0 at the south, lane 7 at the north, behind the west strip
set lane_x [expr {$edge + $strip}]
set lane_y {}
set i 0
foreach inst [instances_of atu_lane] {
    set y [expr {ceil(($edge + $i * ($lane_height + $channel)) / $grid - 1e-6) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $lane_x $y] -orientation R0
    lappend lane_y $y
    incr i
}
set region_x [expr {$lane_x + $lane_width + $channel}]

# ============================================================================
# Cache macros
# ============================================================================

# Two rows of two way pairs against the north edge. The tag macro is
# mirrored so that its pins face the entry macro's across an 8 um channel
# for the read flops, the compare and the hold buffers. The rows stand
# apart by a cell row's height, which place_macro makes 0.24 um on its
# grid: each macro's lowest read pin lies 48 nm above its bottom edge,
# and with the rows abutting, the router found it 48 nm from the
# obstruction of the macro below, where M4 asks 72 nm beside wide metal
# (four marks in top-route-8, ways 0 and 1 against ways 2 and 3). The
# taps' halo leaves no row in the gap.
set tags    [instances_of fakeram7_256x32]
set entries [instances_of fakeram_256x64]
set pair_channel 8.1
set tag_width    [um [[[lindex $tags 0] getMaster] getWidth]]
set entry_width  [um [[[lindex $entries 0] getMaster] getWidth]]
set ram_height   [um [[[lindex $entries 0] getMaster] getHeight]]
set ram_gap      0.27
set pair_width   [expr {$tag_width + $pair_channel + $entry_width}]
set cache_x      [expr {$width - $edge - 6.0 - 2 * $pair_width}]

for {set way 0} {$way < 4} {incr way} {
    set x [expr {$cache_x + ($way % 2) * $pair_width}]
    set y [expr {$height - $edge - (1 + $way / 2) * $ram_height - ($way / 2) * $ram_gap}]
    place_macro -macro_name [[lindex $tags $way] getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [[lindex $entries $way] getName] \
        -location [list [expr {$x + $tag_width + $pair_channel}] $y] -orientation R0
}

# ============================================================================
# Replay macros
# ============================================================================

# Mirrored pairs against the south edge, pins facing across a 5 um channel
set replay        [instances_of fakeregfile_64x64]
set replay_width  [um [[[lindex $replay 0] getMaster] getWidth]]
set replay_channel 5.13
set replay_x      [expr {$region_x + 3.0}]
for {set k 0} {$k < [llength $replay]} {incr k 2} {
    set x [expr {$replay_x + ($k / 2) * (2 * $replay_width + $replay_channel)}]
    place_macro -macro_name [[lindex $replay $k] getName] -location [list $x $edge] -orientation MY
    place_macro -macro_name [[lindex $replay [expr {$k + 1}]] getName] \
        -location [list [expr {$x + $replay_width + $replay_channel}] $edge] -orientation R0
}

# ============================================================================
# Pins
# ============================================================================

proc bus {name from to} {
    set bits {}
    for {set i $from} {$i <= $to} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# West: each lane's pins beside its own partition, clock in the middle.
# The column fills the whole height, so host_credit takes the north end
# of lane 7's span, above that lane's pins.
set credit_span 4.32
for {set i 0} {$i < 8} {incr i} {
    set data [bus lane_data [expr {64 * $i}] [expr {64 * $i + 63}]]
    set pins [concat "lane_rst_n\[$i\]" "lane_valid\[$i\]" [lrange $data 0 31] \
                  "lane_rclk\[$i\]" [lrange $data 32 63]]
    set y   [lindex $lane_y $i]
    set top [expr {$y + $lane_height - ($i == 7 ? $credit_span : 0.0)}]
    set_io_pin_constraint -pin_names $pins -region left:$y-$top -group -order
}
set credit_top [expr {[lindex $lane_y 7] + $lane_height}]
set_io_pin_constraint -pin_names [bus host_credit 0 15] \
    -region left:[expr {$credit_top - $credit_span}]-$credit_top

# East: put packets
set_io_pin_constraint -pin_names [concat put_valid put_credit [bus put_header 0 95] [bus put_line 0 511]] \
    -region right:*

# North: walk interface west of the cache macros, core clock and reset
set walk [concat walk_req_valid walk_req_ready walk_rsp_valid walk_rsp_ready \
              [bus walk_req 0 63] [bus walk_rsp 0 127]]
set_io_pin_constraint -pin_names [concat core_clk core_rst_n $walk] -region top:$region_x-$cache_x

# South: scan, below the east end of the partition column, reached on M7
set scan [concat scan_clk scan_mode scan_en [bus scan_in 0 23] [bus scan_out 0 23]]
set_io_pin_constraint -pin_names $scan -region bottom:[expr {$region_x - 20.0}]-$replay_x

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 0.096

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 0.54 -halo_width_y 0.54

# ============================================================================
# Column keep-out
# ============================================================================

# Over the partitions only M7 runs upright, and the straps take it, so a
# cell in a channel between partitions has no way out north or south and
# global routing overflows there. The column's span, from the partitions'
# west edge to their east edge and from the core's south edge to the top
# of lane 7, is kept free of cells. The rows above lane 7 stay open as a
# bridge, because the clock and the host credit count cross to the west
# strip there, and the tree builder's repair buffer on that clock net
# could not be legalized on the keep-out. The west strip, the channel east
# of the column and the top region stay open.
set column_x_min inf
set column_x_max -inf
set column_y_max -inf
foreach inst [instances_of atu_lane] {
    set column_x_min [expr {min($column_x_min, [[$inst getBBox] xMin])}]
    set column_x_max [expr {max($column_x_max, [[$inst getBBox] xMax])}]
    set column_y_max [expr {max($column_y_max, [[$inst getBBox] yMax])}]
}
set core [$block getCoreArea]
odb::dbBlockage_create $block $column_x_min [$core yMin] $column_x_max $column_y_max

# The taps in the channel rows would stand on the keep-out, where the
# detailed placer's row check fails them, and guard no cell there.
set removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) &&
        [$box xMax] > $column_x_min && [$box xMin] < $column_x_max &&
        [$box yMin] < $column_y_max} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
utl::info FLW 913 [format "Column keep-out from x %.3f to %.3f um, %d taps removed." \
                       [um $column_x_min] [um $column_x_max] $removed]

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M7 straps over everything, M8 and M9 for power
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The pitch leaves a VDD and a VSS strap over every macro's 6.6 um of M6
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4  -offset 2.0
# M8 and M9 carry no signals (MAX_ROUTING_LAYER is M7). At a 21.6 um pitch
# the replay macros on the south edge, 7.2 mW each, saw 2.56% of drop on
# VDD and 2.11% on VSS (top-signoff-4). The same layout with this grid
# rebuilt at 10.8 um on both, solved with the sign-off's own power and
# sources, gave 1.43% and 1.69%; the M8 pitch alone gave 1.73% and 1.83%.
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6  -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6  -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to the M7 straps: pdngen's own V6 cuts stand
# 34 nm apart, under the deck's 45 nm (63,444 markers in top-signoff-2),
# and a stack as wide as the strap puts a 0.5 um M3 bar across the tracks
# beside it, where 31 of the detailed route's 37 marks lay at scan flop SE
# pins (top-route-5). Four cuts a row at the M6 to M7 pitch keep the
# stack under 0.3 um wide.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 4
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's own M8 to M9 vias break the via spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 pins join the M7 straps. pdngen's own M6 to M7 vias
# stand 34 nm apart, under the deck's 45 nm.
define_pdn_grid -name lanes -macro -cells atu_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# The SRAMs' M4 pins reach M7 through M5 and M6 straps of their own.
define_pdn_grid -name rams -macro -cells {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} \
    -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid rams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.54
# The partition's grid has a via of the same name, VIA45_1_2_58_58, with
# less M4 around its cuts (read from both floorplan databases). The GDS
# merge joins cells of one name, so every partition in the merged GDS took
# the top's larger M4 enclosure, and top-signoff-3's GDS check found
# atu_lane drawn otherwise than its library. A 60 nm cut pitch gives the
# top's via a name of its own and its cuts 2 nm more space.
add_pdn_connect -grid rams -layers {M4 M5} -cut_pitch 0.06
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
pdngen

# ============================================================================
# Floorplan repair
# ============================================================================

# The stage repairs timing next, before any wire is known. It works on the
# worst tenth of the failing endpoints, because a full pass spent most of
# its time on paths that placement decides.
set ::env(TNS_END_PERCENT) 10

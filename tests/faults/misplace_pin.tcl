# ============================================================================
# misplace_pin.tcl: deliberate test bug, a lane pin moved east
# ============================================================================

# Writes a copy of the placed partition with lane_valid on the east edge,
# which check_floorplan.tcl must reject.

set results build/flow/atu_lane/results/asap7/atu_lane/base
read_db $results/3_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

set pin [lindex [[$block findBTerm lane_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width  [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set bottom [$box yMin]
set layer  [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]

file mkdir build/faults
write_db build/faults/atu_lane_misplaced_pin.odb

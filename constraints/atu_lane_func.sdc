# ============================================================================
# atu_lane_func.sdc: lane partition, functional mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk  -period 888.9 [get_ports core_clk]
create_clock -name lane_rclk -period 999.7 [get_ports lane_rclk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks lane_rclk]
set_clock_uncertainty -hold  10 [get_clocks {core_clk lane_rclk}]

# Functional clocks at both roots. The tester holds the scan clock and
# every scan input low outside shift.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk scan_in[*]}]

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Lane interface, west edge
# ============================================================================

set lane_inputs [get_ports {lane_data[*] lane_valid}]

# The specification's budget, 350 ps after the mean clock arrival, holds at
# the top's lane ports. Between a port and this pin the top adds its port
# buffer, one LVT BUFx4f, and the wire on both sides of it: the top's
# share, 25 ps at the slow corner. Flat timing of clean-1 read 7.6 ps of
# port and wire and 32.7 ps of the RVT BUFx2 that the top had then, and
# the inputs 14.7 to 22.0 ps late, which the partition, counting 350 ps
# at its own pin, could not see.
# Both delays count from the mean clock arrival, as the specification's
# budgets do. A second, pin-referenced -min with -add_delay is not used:
# the timer then read the -max from the pin as well, 280 ps short of the
# budget. The inputs are captured on the falling edge, so a window counted
# from the pin (0 to 375 ps) lies inside this one for setup and leaves hold
# half a period.
set lane_top_share 25
set_input_delay {*}[at_mean_arrival lane_rclk] -max [expr {350 + $lane_top_share}] $lane_inputs
set_input_delay {*}[at_mean_arrival lane_rclk] -min 0 $lane_inputs

set_input_delay -clock lane_rclk 0 [get_ports lane_rst_n]

# lane_rst_n is asynchronous and enters through its reset synchronizers.
set_max_delay 500 -ignore_clock_latency -from [get_ports lane_rst_n]
# Same reset: the synchronizer settles any removal, so no hold check.
set_false_path -hold -from [get_ports lane_rst_n]

# ============================================================================
# Core interface, east edge
# ============================================================================

# Both sides keep their registers at the boundary. The top's pop logic
# (eight head sequence compares into the pop and older registers) took
# 620 to 690 ps at the slow corner in its synthesized netlist, setup
# included and wires not, so the top keeps 650 ps after each output. The
# partition is left 214 ps from its head register to the pin, which its
# flop, inverter and port buffer met with 8 ps to spare at placement.
set core_outputs [get_ports {deskew_valid deskew_more deskew_marker deskew_bad
                             deskew_data[*] deskew_flush lane_up lane_counts[*]}]

set_input_delay  {*}[at_mean_arrival core_clk] -max 200 [get_ports deskew_pop]
set_input_delay  {*}[at_mean_arrival core_clk] -min 0   [get_ports deskew_pop]
set_output_delay {*}[at_mean_arrival core_clk] -max 650 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0   $core_outputs

# core_rst_n comes from the top's reset register, and it also clears the
# write side of the elastic buffer through a reset synchronizer on the lane
# clock. A budget from the mean arrival would put the whole core tree into
# that crossing's bound, so the port is timed as a reset input instead.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# Reset input and its crossing to the lane side, bounded from the pin so
# that no clock latency counts. With the top's 200 ps to the pin, the core
# side is still released well inside one cycle.
set_max_delay 500 -ignore_clock_latency -from [get_ports core_rst_n]
# Same reset: the lane-side synchronizer settles any removal, and the core
# side is released by the top's register, so no hold check here.
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# Scan interface, east edge
# ============================================================================

# Each scan output follows the last flop of its chain, so outside shift it
# is timed as an ordinary output of that flop's clock.
set_output_delay {*}[at_mean_arrival lane_rclk] -max 650 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival lane_rclk] -min 0   [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival core_clk]  -max 650 [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival core_clk]  -min 0   [get_ports {scan_out[1]}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Gray pointers and the lock flag end on the first stage of a two-flop
# synchronizer. The bound keeps each pointer bit within 500 ps of its launch
# flop, and the synchronizer absorbs the rest, so hold is not checked.
set sync_first [get_pins -hierarchical */stage1*/D -filter "full_name !~ *reset_sync*"]
set_max_delay 500 -ignore_clock_latency -to $sync_first
# Same synchronizer inputs, hold side.
set_false_path -hold -to $sync_first

# An elastic buffer entry is read only after its write pointer has passed
# the synchronizer, so the entry has been stable for two core cycles.
set buffer_entries [get_pins elastic_buffer.g_entry*.stored*/CLK]
set buffer_read    [get_pins elastic_buffer.read_data*/D]
set_max_delay 500 -ignore_clock_latency -from $buffer_entries -to $buffer_read
# Same qualified read data, hold side.
set_false_path -hold -from $buffer_entries -to $buffer_read

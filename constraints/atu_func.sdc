# ============================================================================
# atu_func.sdc: top level, functional mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# One recovered clock for each lane, none related to another
for {set i 0} {$i < 8} {incr i} {
    create_clock -name lane_rclk_$i -period 999.7 [get_ports "lane_rclk\[$i\]"]
    set_clock_uncertainty -setup 30 [get_clocks lane_rclk_$i]
    set_clock_uncertainty -hold  10 [get_clocks lane_rclk_$i]
}

# Functional clocks at every root. The tester holds the scan clock and
# every scan input low outside shift.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk scan_in[*]}]

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram views exist for one typical corner only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_64x64}]

# ============================================================================
# Lane interface, west edge
# ============================================================================

for {set i 0} {$i < 8} {incr i} {
    set names [list "lane_valid\[$i\]"]
    for {set bit [expr {64 * $i}]} {$bit < 64 * ($i + 1)} {incr bit} {
        lappend names "lane_data\[$bit\]"
    }
    set lane_inputs [get_ports $names]
    set_input_delay {*}[at_mean_arrival lane_rclk_$i] -max 350 $lane_inputs
    set_input_delay {*}[at_mean_arrival lane_rclk_$i] -min 0   $lane_inputs

    set_input_delay -clock lane_rclk_$i 0 [get_ports "lane_rst_n\[$i\]"]
}

# A partition's core_rst_n pin also feeds its lane-side reset synchronizer,
# which the partition's view checks against its lane clock. That is the
# only path from core_clk to a lane clock at this level.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_rclk_*]
# Same reset crossing: the synchronizer settles any removal.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rclk_*]

# Lane resets are asynchronous and enter through each partition's reset
# synchronizers.
set_max_delay 500 -ignore_clock_latency -from [get_ports {lane_rst_n[*]}]
# Same resets: the synchronizers settle any removal, so no hold check.
set_false_path -hold -from [get_ports {lane_rst_n[*]}]

set_output_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports {host_credit[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0   [get_ports {host_credit[*]}]

# ============================================================================
# Walk interface, north edge
# ============================================================================

set walk_inputs  [get_ports {walk_req_ready walk_rsp_valid walk_rsp[*]}]
set walk_outputs [get_ports {walk_req_valid walk_req[*] walk_rsp_ready}]

set_input_delay  {*}[at_mean_arrival core_clk] -max 445 $walk_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0   $walk_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 445 $walk_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0   $walk_outputs

set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# core_rst_n is asynchronous and enters through the core reset synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_ports core_rst_n]
# Same reset: the synchronizer settles any removal, so no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# Put interface, east edge
# ============================================================================

set put_outputs [get_ports {put_valid put_header[*] put_line[*]}]

set_input_delay  {*}[at_mean_arrival core_clk] -max 400 [get_ports put_credit]
set_input_delay  {*}[at_mean_arrival core_clk] -min 0   [get_ports put_credit]
set_output_delay {*}[at_mean_arrival core_clk] -max 400 $put_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0   $put_outputs

# ============================================================================
# Scan interface, south edge
# ============================================================================

# Each scan output follows the last flop of its chain. Partition i drives
# bits 2i (lane chain) and 2i+1, the top's own chains bits 16 to 23.
for {set i 0} {$i < 8} {incr i} {
    set lane_out [get_ports "scan_out\[[expr {2 * $i}]\]"]
    set core_out [get_ports "scan_out\[[expr {2 * $i + 1}]\]"]
    set_output_delay {*}[at_mean_arrival lane_rclk_$i] -max 400 $lane_out
    set_output_delay {*}[at_mean_arrival lane_rclk_$i] -min 0   $lane_out
    set_output_delay {*}[at_mean_arrival core_clk]     -max 400 $core_out
    set_output_delay {*}[at_mean_arrival core_clk]     -min 0   $core_out
}

set top_chains {}
for {set bit 16} {$bit < 24} {incr bit} {
    lappend top_chains "scan_out\[$bit\]"
}
set_output_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports $top_chains]
set_output_delay {*}[at_mean_arrival core_clk] -min 0   [get_ports $top_chains]

# Outside shift a scan output only shows the last flop of its chain, and
# no receiver samples it, so it has no functional budget. The tester reads
# these pins in shift mode alone.
set_false_path -to [get_ports {scan_out[*]}]

# ============================================================================
# atu_shift.sdc: top level, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# Every clock root, in the top and in each partition, selects scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds every lane clock low in shift. Each partition's lane
# clock mux lies inside its view, whose chain ports are timed from the
# partition's scan_clk pin.
set_case_analysis 0 [get_ports {lane_rclk[*]}]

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
# Tester interface
# ============================================================================

# Every data port, scan_en included, is driven and sampled by the tester.
set tester_inputs [get_ports {lane_data[*] lane_valid[*] put_credit walk_req_ready
                              walk_rsp_valid walk_rsp[*] scan_en scan_in[*]}]
set tester_outputs [all_outputs]

set_input_delay  {*}[at_mean_arrival scan_clk] -max 3000 $tester_inputs
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0    $tester_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 $tester_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0    $tester_outputs

# Resets are asynchronous and enter through their reset synchronizers.
set_max_delay 500 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n[*]}]
# Same resets: the synchronizers settle any removal, so no hold check.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n[*]}]

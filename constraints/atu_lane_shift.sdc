# ============================================================================
# atu_lane_shift.sdc: lane partition, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# Both clock roots select scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Tester interface
# ============================================================================

# Every data port, scan_en included, is driven and sampled by the tester.
set tester_inputs [get_ports {lane_data[*] lane_valid core_rst_n deskew_pop
                              scan_en scan_in[*]}]
set tester_outputs [all_outputs]

set_input_delay  {*}[at_mean_arrival scan_clk] -max 3000 $tester_inputs
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0    $tester_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 $tester_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0    $tester_outputs

# lane_rst_n is asynchronous and enters through its own reset synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_ports lane_rst_n]
# Same reset: the synchronizer settles any removal, so no hold check.
set_false_path -hold -from [get_ports lane_rst_n]

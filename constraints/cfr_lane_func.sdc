# Lane partition in functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port environment
# The view writer for the top reads this file without set_driving_cell, which
# would otherwise add its delay to every arc of the lane's timing views
set inputs [get_ports {rst_n in_valid in_start in_tag in_data[*] cfg_valid cfg_addr[*]
                        cfg_data[*] gain_valid gain[*] scan_in[*]}]
set outputs [get_ports {peak_valid peak[*] peak_tag out_valid out_data[*] clip_valid
                         clip_count[*] overrun cfg_switched scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 $outputs

# Every lane port meets a top flop, and the top side takes 0.40 ns
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs

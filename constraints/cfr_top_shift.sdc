# Top level in scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The lanes' views give their inputs no transition limit, and a slow edge at
# a lane pin reaches the lane's input buffers and hold cells unseen (up to
# 0.84 ns on long scan and broadcast nets). The kit's 320 ps holds on every
# pin of the top, the lanes' pins included.
set_max_transition 320 [current_design]

# Sample ports on clk
set core_inputs [get_ports {in_valid in_start in_data[*]}]
set core_outputs [get_ports {out_valid out_data[*]}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 450 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 320 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register ring on ring_clk
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, with the tester's 4 ns each way at 100 MHz
# Chains 70 and 71 carry the ring_clk flops.
set scan_ring_inputs [get_ports {scan_in[70] scan_in[71]}]
set scan_ring_outputs [get_ports {scan_out[70] scan_out[71]}]
set scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[lsearch $scan_ring_inputs $port] < 0} {
    lappend scan_inputs $port
  }
}
set scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[lsearch $scan_ring_outputs $port] < 0} {
    lappend scan_outputs $port
  }
}
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 4000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_input_delay {*}$ring_outside -max 4000 $scan_ring_inputs
set_input_delay {*}$ring_outside -min 0 $scan_ring_inputs
set_output_delay {*}$ring_outside -max 4000 $scan_ring_outputs
set_output_delay {*}$ring_outside -min 0 $scan_ring_outputs

# Resets, asynchronous at the pins
# Each reset is given a clock only so that its path has a start, and the
# bounds below replace the checks that the clock would bring.
# Their delays take no reference pin, whose clock arrival would otherwise
# count against the bound below.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# rst_n must reach the first stage of its synchronizer within 909 ps
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# A hold check has no meaning for an asynchronous input into a synchronizer
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n gets the same bound, although its synchronizer runs on ring_clk
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
# A hold check has no meaning for an asynchronous input into a synchronizer
set_false_path -hold -from [get_ports ring_rst_n]

# Ring crossing
# Gray pointer bits must not skew past one sample of the far clock, and the
# command and answer words must settle before their pointer or request
# arrives, so every path from clk to ring_clk is bounded to 909 ps
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from ring_clk to clk
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are unrelated, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

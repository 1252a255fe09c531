# Deliberate bad input for flat timing: the first buffers of the clock tree
# in u_lane2 take 400 ps, several times their own delay, which must show
# at that lane's port registers
set late 0
foreach load [get_pins -of_objects [get_nets u_lane2/clk] -filter "direction == input"] {
  set buffer [get_full_name [$load instance]]
  if {[string match u_lane2/* $buffer]} {
    set_assigned_delay -cell -from $load -to [get_pins $buffer/Y] 400
    incr late
  }
}
if {$late == 0} {
  error "no clock buffer found in u_lane2"
}

# Lane pins by edge, shared by both revisions
# Each group gives its edge, layer, span along the edge (fractions of the edge
# from its west or south end) and its ports in order. Buses run from bit 0.
set pin_groups {
  {north M5 0.14 0.47 {in_data in_valid in_start in_tag}}
  {north M5 0.50 0.50 {clk}}
  {north M5 0.53 0.86 {rst_n cfg_valid cfg_addr cfg_data peak_valid peak peak_tag
                       gain_valid gain overrun cfg_switched}}
  {south M5 0.20 0.80 {out_valid out_data clip_valid clip_count}}
  {west  M4 0.02 0.12 {scan_en scan_in scan_out}}
}

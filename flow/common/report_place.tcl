# Placed timing at the slow corner, with the SDC's derates and uncertainty
source $::env(CFR_ROOT)/flow/common/setup.tcl
load_stage detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set file $stage_dir/place_timing.rpt
set report [open $file w]
puts $report "[$block getName], $::env(CFR_VARIANT), after detailed placement (SS, placement parasitics)"
puts $report ""

# Area and utilization
set core [$block getCoreArea]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set buffers 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "%-32s %.2f x %.2f um" "core" [expr {[$core dx] / sqrt($dbu2)}] [expr {[$core dy] / sqrt($dbu2)}]]
puts $report [format "%-32s %d" "standard cells (taps included)" $cells]
puts $report [format "%-32s %d" "buffers" $buffers]
puts $report [format "%-32s %d (%.1f%%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-32s %.1f um2" "standard cell area" $cell_area]
puts $report [format "%-32s %.1f um2" "macro area" $macro_area]
puts $report [format "%-32s %.1f%%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""

# Slack
puts $report [format "%-32s %.1f ps" "setup WNS" [worst_slack -max]]
puts $report [format "%-32s %.1f ps" "setup TNS" [total_negative_slack -max]]
puts $report ""

# Worst paths with their logic depth, the cells between launch and capture,
# first over all endpoints and then between registers alone
proc path_table {report path_ends} {
  puts $report [format "%8s %5s  %-60s %s" slack depth startpoint endpoint]
  foreach path_end $path_ends {
    set path [$path_end path]
    set start_pin [[$path start_path] pin]
    set depth 0
    foreach pin [$path pins] {
      if {$pin eq $start_pin} {
        break
      }
      if {[$pin is_driver]} {
        incr depth
      }
    }
    puts $report [format "%8.1f %5d  %-60s %s" [sta::time_sta_ui [$path_end slack]] $depth \
      [get_full_name $start_pin] [get_full_name [$path_end pin]]]
  }
  puts $report ""
}
path_table $report [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
path_table $report [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# Layout picture: macros and a 2 um placement density map, which stays under
# 200 kB where single cells drawn at this size would not
set ::env(QT_QPA_PLATFORM) offscreen
set image $stage_dir/place.png
gui::show "
  gui::fit
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_heatmap Placement GridX 2.0
  gui::set_heatmap Placement GridY 2.0
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  save_image -width 720 $image
" false
if {![file exists $image] || [file size $image] > 200000} {
  utl::error FLW 30 "layout picture $image is missing or over 200 kB"
}

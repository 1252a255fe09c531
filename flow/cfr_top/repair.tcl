# Electrical and setup repair after global placement

source flow/cfr_top/load.tcl
read_db $build/global_place.odb
read_top_constraints
set block [ord::get_db_block]

proc port_buffers {} {
  global block
  set buffers {}
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk ring_clk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      lappend unbuffered [$bterm getName]
    } else {
      lappend buffers $inst
    }
  }
  return [list $buffers $unbuffered]
}

# Port buffers
# buffer_ports leaves inputs under case analysis alone, so scan_en is freed
# for it. The top's own scan inputs get theirs when the chains are stitched.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# The lane buses and the core reset cross most of the strip in one cycle, so
# setup is repaired here already rather than after the clock tree. The port
# buffers are kept out of it. They stay dont_touch only for this step, since
# repair_design cannot buffer the input of a dont_touch cell (RSZ-3006).
lassign [port_buffers] buffers unbuffered
foreach inst $buffers {
  $inst setDoNotTouch 1
}
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
foreach inst $buffers {
  $inst setDoNotTouch 0
}
lassign [port_buffers] buffers unbuffered
if {[llength $unbuffered]} {
  utl::error FLW 96 "[llength $unbuffered] ports without a buffer: [lrange $unbuffered 0 9]"
}
report_design_area

write_db $build/repair.odb

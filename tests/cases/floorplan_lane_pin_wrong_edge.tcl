# Lane pin group that puts the scan pins on the east edge, while the layout
# has them on the west edge. Read after the real table, it must fail the
# floorplan check.
set pin_groups {
  {east M4 0.02 0.18 {scan_en scan_in scan_out}}
}

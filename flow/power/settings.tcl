# Held settings
# The released stage scripts source the level's back_end.tcl after the
# variant file, so a release 1.2 value of one of its settings is held by a
# write trace against that later assignment.
# A later hold_setting of the same name replaces the earlier one. Write
# traces run newest first, so with both kept the earlier value would win.
proc hold_setting {name value} {
  foreach trace [trace info variable ::$name] {
    trace remove variable ::$name {*}$trace
  }
  set ::$name $value
  trace add variable ::$name write [list restore_setting $value]
}

proc restore_setting {value name index operation} {
  upvar #0 $name variable
  set variable $value
}

# Held settings
# The released stage scripts source the level's back_end.tcl after the
# variant file, so a release 1.2 value of one of its settings is held by a
# write trace against that later assignment.
proc hold_setting {name value} {
  set ::$name $value
  trace add variable ::$name write [list restore_setting $value]
}

proc restore_setting {value name index operation} {
  upvar #0 $name variable
  set variable $value
}

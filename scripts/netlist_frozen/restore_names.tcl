# The start netlist is flat Verilog, in which a hierarchical name such as
# u_writer/_231_ is one escaped identifier. Read back, its divider stays
# escaped (u_writer\/_231_), while the base read a hierarchical netlist and
# keeps u_writer/_231_. Names are restored right after linking, so that
# cells, nets and fences match the base's by name.
proc restore_hierarchical_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "\\/" $name] >= 0} {
      $inst rename [string map {"\\/" /} $name]
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string first "\\/" $name] >= 0} {
      $net rename [string map {"\\/" /} $name]
      incr renamed
    }
  }
  return $renamed
}

if {[info commands ::link_design_flat] eq ""} {
  rename ::link_design ::link_design_flat
  proc ::link_design {args} {
    ::link_design_flat {*}$args
    puts "restored hierarchical names: [restore_hierarchical_names]"
  }
}

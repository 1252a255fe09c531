# Bad scan netlist: the last links of chains 3 and 12 swapped, so each chain ends on the other
# tclsh scan_swapped_tails.tcl NETLIST REPORT OUTPUT

if {$argc != 3} {
  puts stderr "usage: tclsh scan_swapped_tails.tcl NETLIST REPORT OUTPUT"
  exit 2
}
lassign $argv netlist_path report_path output_path
set chains {3 12}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Tail flop of a chain, with the database's escapes taken out
proc tail_name {report chain} {
  foreach line [lrange [split $report "\n"] 1 end] {
    set fields [regexp -inline -all {\S+} $line]
    if {[lindex $fields 0] eq $chain} {
      return [string map {\\ {}} [lindex $fields 4]]
    }
  }
  puts stderr "chain $chain is not in the stitching report"
  exit 2
}

# Character range of the net on a flop's SI pin
proc scan_input {netlist name} {
  set pattern "\n\\s*SDF\\w+\\s+\\\\?[regsub -all {\W} $name {\\&}]\\s+\\(\[^;\]*?\\.SI\\((\[^()\]*)\\)"
  if {![regexp -indices $pattern $netlist -> range]} {
    puts stderr "flop $name is not in the netlist"
    exit 2
  }
  return $range
}

set netlist [read_file $netlist_path]
set report [read_file $report_path]

set ranges {}
foreach chain $chains {
  lappend ranges [scan_input $netlist [tail_name $report $chain]]
}
set nets [lmap range $ranges {string range $netlist {*}$range}]

# Later range first, so the earlier one's offsets still hold
set edits [lsort -integer -decreasing -index 0 [list \
  [list {*}[lindex $ranges 0] [lindex $nets 1]] \
  [list {*}[lindex $ranges 1] [lindex $nets 0]]]]
foreach edit $edits {
  lassign $edit first last net
  set netlist [string replace $netlist $first $last $net]
}

set handle [open $output_path w]
puts -nonewline $handle $netlist
close $handle
puts "scan inputs of the tails of chains [join $chains { and }] swapped"

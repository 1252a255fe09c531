# Netlist of the placed top for flat timing before the top is routed, for openroad
read_db $::env(FLAT_PLACED_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_PLACED_NETLIST)

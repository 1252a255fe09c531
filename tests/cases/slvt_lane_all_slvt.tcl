# Deliberate bad input for the SLVT share check: the lane database with every
# LVT and RVT cell swapped to its SLVT twin, which the check must fail
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SLVT_BAD_IN)
set swapped 0
foreach inst [[[$db getChip] getBlock] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && $twin ne ""} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"
odb::write_db $db $::env(SLVT_BAD_OUT)

# The lane is a hardened macro at the top, so its instances must carry no
# parameters: the front end writes the module defaults on a black box, and
# OpenROAD's netlist reader takes no parameters on an instance.
set dump [tee -q -s result.string dump t:cfr_lane]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name t:cfr_lane
}

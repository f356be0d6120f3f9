# Netlist with the scan chains, from a layout database or a DEF

source scripts/signoff/layout.tcl

run_check netlist {
  set block [read_layout $::env(OWN_LAYOUT)]
  set netlist $::env(OWN_NETLIST)
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[physical_only $master]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $netlist.tmp
  file rename -force $netlist.tmp $netlist
  puts "wrote $netlist from $::env(OWN_LAYOUT)"
}

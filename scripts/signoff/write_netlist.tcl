# Netlist with the scan chains, from a layout database or a DEF

source flow/settings.tcl
set lef_dir $platform_dir/lef
set source $::env(OWN_LAYOUT)
set netlist $::env(OWN_NETLIST)

if {[string match *.def $source]} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeregfile_128x64.lef
  read_def $source
} else {
  read_db $source
}

# Taps and fillers have no logic and no model
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical [$cell getName] }
  }
}
write_verilog -remove_cells $physical $netlist.tmp
file rename -force $netlist.tmp $netlist
puts "wrote $netlist from $source"

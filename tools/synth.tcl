# gatesyn script: gatesyn tools/synth.tcl FILELIST SDC SYMBOLS NETLIST REPORT_DIR
lassign $argv filelist sdc_file symbols netlist out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# Slow corner, RVT first so it sets units, flops and ties; macros last
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, scan flops come in by swap after the floorplan,
# and the tiny xp drives crowd the pins of the lanes
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* SDF* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Keep every register for the RTL-to-netlist checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set handle [open $filelist]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
  # Macros come from Liberty, never from their simulation models
  if {[string match "rtl/macros/*" $line]} continue
  lappend files $line
}
close $handle
read_rtl -top greipaldin_eq -parameter SYMBOLS=$symbols {*}$files
link_design greipaldin_eq

# The constraints source their shared pieces from the project's root
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc_file

# Inner stages guide the equivalence check and leave the netlist as it is
file delete -force $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

file mkdir $out_dir
write_netlist $netlist
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

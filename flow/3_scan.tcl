# Scan flip-flops: every DFFHQN becomes the SDFH of its drive and threshold,
# with SE on scan_enable. Chains are stitched after the first placement.

source flow/common.tcl
set_thread_count $thread_count
load_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} { error "scan_enable has no net" }

# The reset synchronizers stay plain
proc excluded {name} {
  global scan_excluded_regexp
  regexp $scan_excluded_regexp [string map {\\ ""} $name]
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
  if {[excluded [$inst getName]]} {
    incr kept
    continue
  }

  # ASAP7's SDFH has QN only, as the flop it replaces
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept left plain in the reset synchronizers"

global_connect

run_hook SCAN
save_stage 3_scan

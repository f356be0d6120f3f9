# Copy of a layout with unconnected delay cells named as hold repair names
# them, added until they cover OWN_SHARE percent of the cell area

source scripts/signoff/layout.tcl
set block [read_layout $::env(OWN_LAYOUT)]
set target [expr {$::env(OWN_SHARE) / 100.0}]
set delay_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$delay_cell eq "NULL"} { error "no HB1xp67_ASAP7_75t_R in the libraries" }

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set added 0
set area 0.0
while {$area < $target * ($cell_area + $area)} {
  odb::dbInst_create $block $delay_cell hold_added_$added
  set area [expr {$area + [master_area $delay_cell]}]
  incr added
}
write_db $::env(OWN_OUT)
puts [format "added %d delay cells, %.1f um2 beside %.1f um2, into %s" $added $area $cell_area $::env(OWN_OUT)]

# Copy of a layout with OWN_SHARE percent of its cells moved to SLVT

source scripts/signoff/layout.tcl
set block [read_layout $::env(OWN_LAYOUT)]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  if {[string match *_SL [$master getName]]} { incr slvt } else { lappend cells $inst }
}
set total [expr {[llength $cells] + $slvt}]

set swapped 0
foreach inst $cells {
  if {$slvt >= $total * $::env(OWN_SHARE) / 100.0} break
  regsub {_(R|L)$} [[$inst getMaster] getName] _SL name
  set twin [$db findMaster $name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
if {$slvt < $total * $::env(OWN_SHARE) / 100.0} { error "only $slvt of $total cells could be SLVT" }
write_db $::env(OWN_OUT)
puts "swapped $swapped cells, $slvt of $total now SLVT, into $::env(OWN_OUT)"

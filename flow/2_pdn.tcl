# Power grid: M1/M2 rails, M8/M9 mesh, stacks down to the rails and the macros

source flow/common.tcl
set_thread_count $thread_count
load_stage 1_floorplan
set block [ord::get_db_block]

# M8 and M9 carry no resistance in the platform, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps first, one stack from each strap to every rail of its
# net that it crosses
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $strap_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
# Cut pitches keep the stacked cuts apart as the kit's spacing rules want
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078}

# Macros take their M4 supply pins from the core's M9 straps above them.
# A macro that straps of both nets don't cross widely enough for a via gets
# fine straps of its own, which the M8 straps join to the rest.
proc strap_cover {x1 x2} {
  global mesh_pitch mesh_width mesh_offset
  set core_left [micron [[[ord::get_db_block] getCoreArea] xMin]]
  set step [expr {$mesh_pitch / 2}]
  set nets {}
  for {set k 0} {$core_left + $mesh_offset + $k * $step - $mesh_width / 2 < $x2} {incr k} {
    # the offset places a strap's centre
    set strap [expr {$core_left + $mesh_offset + $k * $step - $mesh_width / 2}]
    set overlap [expr {min($strap + $mesh_width, $x2) - max($strap, $x1)}]
    if {$overlap >= $mesh_width - 0.001} { dict set nets [expr {$k % 2}] 1 }
  }
  dict size $nets
}
set own_straps {}
set shared_straps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  # supply pins stand 48 nm inside the outline; -instances takes patterns,
  # so the names' escapes are escaped once more
  if {[strap_cover [expr {[micron [$box xMin]] + 0.05}] [expr {[micron [$box xMax]] - 0.05}]] < 2} {
    lappend own_straps [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
  } else {
    lappend shared_straps [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
  }
}
puts "Macros on the core straps: [llength $shared_straps], with straps of their own: [llength $own_straps]"
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {[llength $own_straps]} {
  define_pdn_grid -name own_straps -macro -instances $own_straps -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid own_straps -layer M9 -width 1.0 -spacing 1.0 -pitch 4.0 -offset 1.0
  add_pdn_connect -grid own_straps -layers {M4 M9} -cut_pitch {0.078 0.078}
}
if {[llength $shared_straps]} {
  define_pdn_grid -name shared_straps -macro -instances $shared_straps -voltage_domains CORE -halo $halo
  add_pdn_connect -grid shared_straps -layers {M4 M9} -cut_pitch {0.078 0.078}
}

# Straps over areas without rows stay: the M8 straps join them below
pdngen -skip_trim

# M8 straps join the M9 straps of their net. pdngen would lay them over the
# other net's stacks and cut those rails off, so they are drawn here with a
# window wherever an M9 shape of the other net passes.
source flow/notch.tcl
source flow/mesh.tcl
add_m8_straps $mesh_width $mesh_pitch $mesh_offset
add_missing_macro_stacks

# The notch belongs to the neighbour: cut back every supply shape that
# reaches into it
clear_notch_supply

# Connectivity of each net, kept as a report; the stage goes on so that
# placement can proceed, and the report says what is cut off
file mkdir $build_dir/reports
set grid_report [open $build_dir/reports/2_pdn_grid.rpt w]
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net} message]
  puts $grid_report "$net: [expr {$status ? "FAIL $message" : "connected"}]"
}
close $grid_report

run_hook PDN
save_stage 2_pdn

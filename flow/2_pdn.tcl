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

# Rails, then M7 straps under the M9 straps, M8 straps across both. Each
# rail reaches an M7 strap of its net by a stack up to M7 alone, so no stack
# passes through M8 and the M8 straps run whole. M7 straps stay 0.544 um wide,
# the widest entry of its width table, since the kit allows M7 no wider than
# 0.64 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M8 and M9 carry the current from the bumps across the block. The kit's
# sheet resistance there is that of M7 (0.4 ohm a square), so they take
# straps at twice the landing straps' density: one strap of each net every
# half mesh pitch. A strap of the other net runs between each two.
set strap_pitch [expr {$mesh_pitch / 2}]
set strap_spacing [expr {$strap_pitch / 2 - $mesh_width}]
# pdngen's offset places a strap's centre line, so the landing straps take
# the mesh's offset and lie centred under M9 straps. (They stood 0.53 um
# east of centre up to run final3, which put a VDD landing strap right over
# the pin edge of some register files.)
set landing_offset $mesh_offset
add_pdn_stripe -grid core -layer $landing_layer -width $landing_width -spacing [expr {$mesh_pitch / 2 - $landing_width}] \
  -pitch $mesh_pitch -offset $landing_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $strap_spacing -pitch $strap_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $strap_spacing -pitch $strap_pitch -offset $mesh_offset

# The landing straps of one net can end up to a mesh pitch short of the
# east core edge: that net gets one more landing strap there, so no rail
# hangs far off a landing strap
set core_box [$block getCoreArea]
set core_width [micron [$core_box dx]]
set last_strap [expr {$mesh_offset + floor(($core_width - $mesh_offset - $landing_width / 2) / ($mesh_pitch / 2)) * $mesh_pitch / 2}]
set short_net [expr {round(($last_strap - $mesh_offset) / ($mesh_pitch / 2)) % 2 ? "VSS" : "VDD"}]
if {$core_width - $last_strap > $mesh_pitch / 4} {
  set edge_strap [expr {$core_width - $landing_width}]
  add_pdn_stripe -grid core -layer $landing_layer -nets $short_net -width $landing_width -pitch [expr {2 * $core_width}] \
    -offset $edge_strap
  puts [format "Landing straps of %s end %.2f um short of the east edge: one more at %.2f um" \
    $short_net [expr {$core_width - $last_strap}] $edge_strap]
}

# Cut pitches keep every via array on the deck's cut spacing: 45 nm for V2
# to V7 and 57 nm for V8, whose cuts must also stay 40 nm squares
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $landing_layer] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list $landing_layer M8] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Straps over areas without rows stay, to carry the mesh across them
pdngen -skip_trim

# Rows that end far from a landing strap, beside a macro or at the notch,
# get one of their own, and the grid is drawn again with it
source flow/notch.tcl
source flow/mesh.tcl
set channel_straps [channel_landing_straps $landing_layer $landing_max_end $landing_max_gap 2.0 $landing_notch_end $landing_notch_apart]
if {[llength $channel_straps]} {
  pdngen -ripup
  foreach strap $channel_straps {
    lassign $strap net x
    add_pdn_stripe -grid core -layer $landing_layer -nets $net -width $landing_width -pitch [expr {2 * $core_width}] \
      -offset $x
  }
  pdngen -skip_trim
}

widen_rail_stacks
band_landing_straps $landing_width $mesh_pitch $mesh_offset $band_depth $macro_halo $root_reach
macro_supply_straps $landing_width $macro_strap_offset 0.2 $macro_link_pitch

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

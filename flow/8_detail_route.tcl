# Decap cells, then detailed route on the global guides

source flow/backend.tcl
set_thread_count $thread_count
load_backend_stage 7_groute
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Decap cells go in before routing, so the router sees their M1 and no
# later cell breaks the spacing to a wire. A decap abuts the cell on its
# left, in that cell's threshold flavour, and only where the gap keeps a
# dozen sites free beside it for hold buffers of the ECO.
proc place_decaps {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set spare [expr {12 * $site_width}]
  set by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $by_row $y]} continue
    set cells [lsort -integer -index 0 [dict get $by_row $y]]
    set previous ""
    foreach cell $cells {
      lassign $cell x1 x2 inst
      if {$previous ne "" && $x1 > [$box xMin] && $x1 <= [$box xMax]} {
        lassign $previous px1 px2 pinst
        set gap [expr {$x1 - $px2}]
        regexp {_ASAP7_75t_(R|L|SL)$} [[$pinst getMaster] getName] -> vt
        if {[info exists vt]} {
          foreach size {10 6 4} {
            set master [$db findMaster DECAPx${size}_ASAP7_75t_$vt]
            if {[$master getWidth] + $spare <= $gap} {
              set decap [odb::dbInst_create $block $master DECAP_$placed]
              $decap setOrient [$row getOrient]
              $decap setLocation $px2 $y
              $decap setPlacementStatus PLACED
              incr placed
              break
            }
          }
        }
        unset -nocomplain vt
      }
      set previous $cell
    }
  }
  return $placed
}
puts "decap cells: [place_decaps]"
global_connect
check_placement -verbose

# The macros' M4 pins lie off the M4 tracks by 4 to 36 nm, so the router may
# move tracks to the pins
detailed_route -output_drc $reports/8_route_drc.rpt -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer [lindex $route_layers 1] -spread_off_track -verbose 1
puts "8_route: [count_markers $reports/8_route_drc.rpt] markers"

# The router's patches stay only in what is written before extraction
save_stage 8_route

set_extraction_rules_file $platform_dir/rcx_patterns.rules
# Shorts left by the router only warn here; the route's violation count
# above is what judges them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/8_route.spef
read_constraints_on_tree
report_backend_timing 8_route

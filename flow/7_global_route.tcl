# Global route, with timing repair on the routed estimates at both corners

source flow/backend.tcl
set_thread_count $thread_count
load_backend_stage 6_cts
estimate_parasitics -placement
read_constraints_on_tree
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ* ICG*}

# Capacity held back for the detailed router. M2 carries the pin access of
# every row, so it keeps the most in hand. M6 is the only horizontal layer
# over the macros, and the nets into the inner pin channels of the
# histogram arrays cross the outer macros on it, so it keeps little.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

global_route -congestion_report_file $reports/7_congestion.rpt -congestion_iterations 100 -verbose

# Repair on the routed estimates, then the touched nets again
estimate_parasitics -global_routing
report_backend_timing 7_groute_before_repair
global_route -start_incremental
repair_design
# Hold read 20 to 30 ps worse at FF once the routed wires were extracted
# (runs final3 and the grid trials), and the post-route ECO's hold buffers
# then rerouted macro pin nets; the margin fixes most of it here instead.
repair_timing -setup -hold -setup_margin 5 -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_backend_timing 7_groute

save_stage 7_groute

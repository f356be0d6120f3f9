# Placement: timing-driven global placement, scan stitching by location,
# electrical repair, timing repair and legal placement

source flow/common.tcl
set_thread_count $thread_count
load_stage 3_scan
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ* ICG*}

# Global placement with the scan pins still open
global_placement -timing_driven -density $place_density
run_hook GLOBAL_PLACE

# Scan chains from the first placement
source flow/scan_chains.tcl
set chains [stitch_scan_chains $scan_chain_count]
file mkdir $build_dir/reports
set chain_report [open $build_dir/reports/4_scan_chains.rpt w]
puts $chain_report "chain clock flops last"
foreach chain $chains { puts $chain_report [join $chain " "] }
close $chain_report

# Port buffers, inputs and outputs alike, with the scan ports now joined
buffer_ports -inputs -outputs
# buffer_ports passes over scan_enable, whose case analysis holds it low in
# func mode, so it gets its port buffer here
set scan_port_net [[$block findBTerm scan_enable] getNet]
insert_buffer -net [$scan_port_net getName] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_enable_port_buffer -net_name scan_enable_port

# Electrical repair buffers the high-fanout nets. scan_enable is released
# from its case analysis for it, so that its slew at every SE pin is seen and
# the net gets a tree, and held low again for timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports scan_enable]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

run_hook PLACE
save_stage 4_place

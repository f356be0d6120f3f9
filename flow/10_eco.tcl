# Post-route ECO on the trimmed database: setup and hold repaired at both
# corners on the extracted wires, the touched nets routed again. With
# nothing to fix, the database passes through.

source flow/backend.tcl
source flow/clock_tree.tcl
set_thread_count $thread_count
load_backend_stage 9_clock_trim
source $build_dir/schedule.tcl
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ* ICG*}
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Shorts left by the router only warn here; the route's violation count
# judges them
proc extract {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
}
# The extraction reaches the timer through the SPEF
extract
write_spef $build_dir/10_eco_before.spef
read_spef $build_dir/10_eco_before.spef
read_constraints_on_tree
report_backend_timing 10_eco_before

set groups [scheduled_groups]
set grouped {}
dict for {group pins} $groups { foreach pin $pins { dict set grouped [get_full_name $pin] $group } }

proc route_changes {} {
  global reports
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_until_clean 10_eco $reports/10_eco_drc.rpt
}

set hold_slack [worst_slack -corner fast -min]
set clock_setup {}
foreach clock {core_clk host_clk cfg_clk} {
  lappend clock_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -path_group $clock] 0] slack]
}
set clock_setup [tcl::mathfunc::min {*}$clock_setup]
puts [format "10_eco: clock setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $clock_setup $hold_slack]

if {$clock_setup < 0 || $hold_slack < 0} {
  # Fillers out for room; decap cells stay where the router saw them
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} { $inst setPlacementStatus LOCKED }
  }

  # Setup and hold on the extracted wires
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin 0 -hold_margin 3
  route_changes

  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} { $inst setPlacementStatus PLACED }
  }
  filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
}

# The database and the DEF go out before extraction, which drops the
# router's patches
save_stage 10_eco
file copy -force $build_dir/10_eco.def $build_dir/6_final.def
write_db $build_dir/6_final.odb

extract
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
read_constraints_on_tree
report_backend_timing 10_eco

# Scheduled groups as the ECO leaves them, nominal
without_derates
report_groups 10_eco

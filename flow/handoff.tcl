# Hand-off views of the final layout, one part a session (HANDOFF_PART)

source flow/backend.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : $thread_count}]
set handoff $build_dir/handoff
set work $build_dir/handoff_work
file mkdir $handoff $work
set part $::env(HANDOFF_PART)
# Files are named by speed grade (HANDOFF_NAME); the cell stays $design
set name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $design}]

# Abstract and netlist
if {$part eq "views"} {
  source flow/notch.tcl
  source flow/handoff_lef.tcl
  read_layouts
  read_db $build_dir/6_final.odb
  write_block_lef $handoff/$name.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$name.v
  exit
}

# SDC of one mode at one corner, in OpenROAD, which sign-off runs. The
# layout tool picks other reference registers for the port budgets and
# times them otherwise, so numbers found there miss sign-off's slack.
if {$part eq "sdc"} {
  source flow/handoff_sdc.tcl
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  read_layouts
  read_one_corner $corner
  read_def $build_dir/6_final.def
  set_wire_values
  read_spef $handoff/${name}_$corner.spef
  set ::clock_tree_built 1
  handoff_sdc::write constraints/$mode.sdc $handoff/${name}_${mode}_$corner.sdc $mode $corner
  handoff_sdc::record $work/signoff_${mode}_$corner.txt
  exit
}

# Parasitics extracted afresh at this corner alone
set corner $part
read_one_corner $corner
read_db $build_dir/6_final.odb
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $handoff/${name}_$corner.spef
read_spef $handoff/${name}_$corner.spef

# The model is written from constraints without set_driving_cell: the
# neighbour's driver would be counted into every arc of the model
set environment [open constraints/environment.sdc]
set lines [split [read $environment] \n]
close $environment
set copy [open $work/environment_without_drivers.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy
set source [open constraints/func.sdc]
set text [read $source]
close $source
set copy [open $work/func_without_drivers.sdc w]
puts $copy [string map [list constraints/environment.sdc $work/environment_without_drivers.sdc] $text]
close $copy

set ::clock_tree_built 1
read_sdc $work/func_without_drivers.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $design $handoff/${name}_$corner.lib

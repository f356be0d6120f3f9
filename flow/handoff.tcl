# Hand-off views of the final layout. HANDOFF_PART is views (abstract,
# netlist, parasitics) or a corner (slow, fast) for its timing model.

source flow/backend.tcl
set_thread_count $thread_count
set handoff $build_dir/handoff
file mkdir $handoff
set part $::env(HANDOFF_PART)

if {$part eq "views"} {
  read_layouts
  read_db $build_dir/6_final.odb
  write_abstract_lef $handoff/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$design.v
  file copy -force $build_dir/6_final.spef $handoff/$design.spef
  exit
}

# The model is written from constraints without set_driving_cell: the
# neighbour's driver would be counted into every arc of the model
set corner [dict get {slow SS fast FF} $part]
read_one_corner $corner
read_db $build_dir/6_final.odb
set environment [open constraints/environment.sdc]
set lines [split [read $environment] \n]
close $environment
set copy [open $handoff/environment_without_drivers.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy
set source [open constraints/func.sdc]
set text [read $source]
close $source
set copy [open $handoff/func_without_drivers.sdc w]
puts $copy [string map [list constraints/environment.sdc $handoff/environment_without_drivers.sdc] $text]
close $copy

set_wire_values
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $handoff/func_without_drivers.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$part -cell_name $design $handoff/${design}_$part.lib

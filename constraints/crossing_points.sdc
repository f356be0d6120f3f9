# Crossing points between core_clk, host_clk and cfg_clk, shared by both modes

# First stages of the level synchronizers. The reset synchronizers' own
# stages take a level of their own clock and are left out.
set synchronizer_inputs {}
foreach cell [get_cells -quiet {*.first_stage*}] {
  if {[regexp {^u_(core|host|cfg)_reset_sync\.} [get_full_name $cell]]} continue
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} { lappend synchronizer_inputs $pin }
  }
}

# Readout FIFO storage, written on core_clk and read on host_clk
set fifo_storage [get_cells {u_readout_fifo.storage_*}]

# Holding registers of the four-phase transfers
set config_holding [get_cells {u_config_transfer.holding_*}]
set status_holding [get_cells {u_status_transfer.holding*}]

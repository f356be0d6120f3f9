# Flow settings by stage, read by every stage script and by the floorplan check

set design greipaldin_eq
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8

# Floorplan
set site asap7sc7p5t
set start_utilization 0.63
set box_aspect 1.6
set notch_width_share 0.40
set notch_height_share 0.45
set die_grid 0.54
set macro_halo 2.0
set core_margin 1.08
set sram_channel 9.0
set regfile_channel 7.28
# Gaps between back-to-back macros before they move onto the tracks, which
# only widens them. The SRAMs' M4 obstruction is wide metal and needs 72 nm;
# the register files' stops 100 nm short of the outline (doc/floorplan.rst).
set sram_back_gap 0.072
set regfile_back_gap 0.0
# The outline was frozen with the 1,400 MHz grade's netlist at the starting
# utilization (297.00 x 185.76 um), and the pins with releases 1.2 and 1.3,
# whose views the chip's floorplan holds (flow/pins_1400.tcl, written by
# make pins_1400 from that floorplan). Every grade and every later netlist
# keeps both, since place_pins would follow the netlist and move them.
set frozen_outline {297.00 185.76}
set frozen_pins flow/pins_1400.tcl

# Pins
set pin_layers_horizontal {M4 M6}
# Pins on the south edge stay off M7, where the landing straps reach the
# die edge every 8 um
set pin_layers_vertical {M5}

# Power grid
set rail_layers {M1 M2}
set mesh_layers {M8 M9}
set mesh_width 1.92
set mesh_pitch 16.0
set mesh_offset 0.0
set landing_layer M7
set landing_width 0.544
# Rows reach a landing strap of each net within these distances, and each
# macro's supply straps stand this far either side of its middle, linked
# every macro_link_pitch (doc/floorplan.rst, power grid)
set landing_max_end 8.3
set landing_max_gap 16.7
set landing_notch_end 2.7
set landing_notch_apart 1.0
set band_depth 5.4
set root_reach 12.0
set macro_strap_offset 0.45
set macro_strap_layers {M5}
set macro_link_pitch 1.536

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# The detailed router keeps off M1. Its M1 jogs across a cell pin's stub
# widened the pin around the cell's own V0, which the deck flags
# (V0.M1.AUX.3 in runs final4 and final6); pins are reached from M2.
set route_layers {M2 M7}

# Scan
set scan_chain_count 16
set scan_excluded_regexp {^u_(core|host|cfg)_reset_sync\.}
# Registers that may end a chain of each clock. None launches a crossing,
# which the crossings check would otherwise follow to scan_out: core_clk
# chains end outside the FIFO and the transfers, host_clk chains in the
# readout stream and cfg_clk chains in the register file.
set scan_chain_ends {
  core_clk {^(?!u_(readout_fifo|config_transfer|status_transfer)\.)}
  host_clk {^u_readout_stream\.}
  cfg_clk {^u_register_file\.}
}

# Placement
set place_density 0.60
set region_density_limit 0.60

# Spare cells (doc/floorplan.rst, spare cells). Each cluster holds this mix,
# named spare_<cluster>_<role><index>, with its inputs on TIELO cells named
# spare_<cluster>_tie<index> that drive nets spare_<cluster>_low<index>.
set spare_prefix spare
set spare_mix {
  reg   SDFHx1_ASAP7_75t_R  4
  ao22  AO22x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  2
  or2   OR2x2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx1_ASAP7_75t_L   2
  ao222 AO222x2_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  buf   BUFx4_ASAP7_75t_L   2
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
# Clusters stand on a grid of this pitch (x y), named c<column>r<row> from
# the die's southwest corner, and every register lies within spare_reach
# (Manhattan, um) of a complete cluster's centre
set spare_pitch {22.68 22.68}
set spare_reach 36.0
# Units whose nearest complete cluster the spare listing names, by register
# name (a number in the pattern names one unit of a row)
set spare_units {
  "register file"          {^u_register_file\.}
  "configuration transfer" {^u_config_transfer\.}
  "status transfer"        {^u_status_transfer\.}
  "readout FIFO"           {^u_readout_fifo\.}
  "decision outputs"       {^decision_(?:data|valid)\b}
  "lane"                   {^gen_lane\[(\d+)\]\.}
  "LMS unit"               {^u_lms_adapter\.}
  "histogram updater"      {^gen_histogram\[(\d+)\]\.}
}

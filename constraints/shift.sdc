# Scan shift mode (ps, fF)

# The tester drives all three clock pins with the one scan clock
create_clock -name scan_clk -period 4000 [get_ports {core_clk host_clk cfg_clk}]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Clock-path transition, 10-90%. scan_clk runs through the functional
# trees, which are built to the functional limit (doc/floorplan.rst,
# clocking), so shift keeps the same 80 ps.
set_max_transition 80 -clock_path [all_clocks]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Scan ports, our own budget of a quarter period each way
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 1000 [get_ports {scan_enable scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_enable scan_in[*]}]
# The tester strobes every output a quarter period (1000 ps) before the
# next edge, so an output may change from 1000 ps before that edge on. The
# -min takes half of that, and leaves the rest to the strobe's placement.
set_output_delay {*}$scan_outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 500 [get_ports {scan_out[*]}]

# Functional ports toggle freely while shifting, with the same budget
set functional_inputs [get_ports {sample_data[*] sample_valid readout_tready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {sample_ready decision_data[*] decision_valid readout_tdata[*] readout_tvalid readout_tlast readout_tuser[*] reg_ack reg_rdata[*]}]
set_input_delay {*}$scan_outside -max 1000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 1000 $functional_outputs
set_output_delay {*}$scan_outside -min 500 $functional_outputs

# Resets stay asynchronous inputs, bounded to one scan_clk period
set_max_delay 4000 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n cfg_rst_n}]
# Released through their synchronizers, so no hold check
set_false_path -hold -from [get_ports {core_rst_n host_rst_n cfg_rst_n}]

source constraints/crossing_points.sdc

# Paths between the functional domains. With one scan_clk on all three pins
# they would be timed as same-clock paths and padded with hold delay, yet in
# shift scan_enable selects the scan input at every flip-flop and no chain
# crosses a domain, so only the receiving registers' D pins are cut and every
# scan input stays timed. The scan shift simulation (make scan-shift) proves
# that the D pins carry nothing into the chains: it toggles every functional
# input and reset at random on each shift cycle and checks every bit at
# scan_out.
set_false_path -to $synchronizer_inputs

set register_data_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered]] {
  if {[get_property $pin lib_pin_name] eq "D"} { lappend register_data_pins $pin }
}
# FIFO storage into host_clk registers, cut at their D pins as above; the
# scan shift simulation (make scan-shift) covers it with every functional
# input toggling while shifting
set_false_path -from $fifo_storage -to $register_data_pins
# cfg holding register into core_clk registers, cut at their D pins as above;
# covered by the same scan shift simulation (make scan-shift)
set_false_path -from $config_holding -to $register_data_pins
# core status holding register into cfg_clk registers, cut at their D pins as
# above; covered by the same scan shift simulation (make scan-shift)
set_false_path -from $status_holding -to $register_data_pins

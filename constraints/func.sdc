# Functional mode (ps, fF)

# Speed grade, from GRADE in the environment (the released 1,400 MHz grade
# when it is unset). Its file sets the core_clk period, and every bound
# below that follows core_clk is taken from it.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1400}]
source constraints/grade_$grade.sdc
set core_clk_phase [expr {$core_clk_period / 2}]

# core_clk
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# host_clk
create_clock -name host_clk -period 1000 [get_ports host_clk]
set_clock_uncertainty -setup 30 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Clock-path transition, 10-90%. An 80 ps edge is under a quarter of each
# core_clk phase in both speed grades (357 ps at 1,400 MHz, 333 ps at
# 1,500 MHz), and it is a point of the clock buffers' delay tables
# (doc/floorplan.rst, clocking). It binds every clock, since host_clk and
# cfg_clk trees use the same cells.
set_max_transition 80 -clock_path [all_clocks]

# Scan is idle in this mode: the enable is held low, which also leaves every
# clock gate to its functional enable
set_case_analysis 0 [get_ports scan_enable]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Sample input, from the acquisition memory controller
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 290 [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {sample_data[*] sample_valid}]
set_output_delay {*}$core_outside -max 290 [get_ports sample_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sample_ready]

# Decision stream, toward the pattern checker
set_output_delay {*}$core_outside -max 360 [get_ports {decision_data[*] decision_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {decision_data[*] decision_valid}]

# Readout stream, toward the host fabric
set host_outside [at_mean_arrival host_clk]
set_input_delay {*}$host_outside -max 550 [get_ports readout_tready]
set_input_delay {*}$host_outside -min 0 [get_ports readout_tready]
set readout_outputs [get_ports {readout_tdata[*] readout_tvalid readout_tlast readout_tuser[*]}]
set_output_delay {*}$host_outside -max 500 $readout_outputs
set_output_delay {*}$host_outside -min 0 $readout_outputs

# Register port
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 5000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports, with our own budget of half a period
set_input_delay {*}$core_outside -max $core_clk_phase [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $core_clk_phase [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
# scan_in reaches only SI pins, which no flip-flop selects while scan_enable
# is held low, so these paths carry nothing here. scan_in only has to settle
# before the first shift edge, which comes no sooner than one scan_clk period
# (4000 ps) after scan_enable rises, and shift mode times the same paths at
# its own budget. They are bounded to that period, as asynchronous ports.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_enable is held low, so no flip-flop takes its scan input: no hold check
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out is sampled only in shift mode, bounded as above
set_max_delay $core_clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nothing samples scan_out here, so no hold check
set_false_path -hold -to [get_ports {scan_out[*]}]

# core_rst_n is asynchronous and only clears its reset synchronizer, so it
# is bounded to one core_clk period instead of a budget
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports core_rst_n]
# The release is synchronized behind it, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]

# host_rst_n, as core_rst_n, bounded to one host_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_ports host_rst_n]
# Released through its synchronizer, so no hold check
set_false_path -hold -from [get_ports host_rst_n]

# cfg_rst_n, as core_rst_n, bounded to one cfg_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Released through its synchronizer, so no hold check
set_false_path -hold -from [get_ports cfg_rst_n]

source constraints/crossing_points.sdc

# Level synchronizers, sorted by the clock of their first stage
set clock_names {core_clk host_clk cfg_clk}
foreach capture $clock_names {
  set domain {}
  foreach cell [all_registers -cells -clock [get_clocks $capture]] { dict set domain [get_full_name $cell] 1 }
  set receivers {}
  foreach pin $synchronizer_inputs {
    if {[dict exists $domain [get_full_name [get_cells -of_objects $pin]]]} { lappend receivers $pin }
  }
  set launches [get_clocks [lsearch -all -inline -not $clock_names $capture]]

  # The first stage may resolve late by design. Paths into it from the other
  # clocks are bounded to one core_clk period, the shortest on either side,
  # so pointer bits and handshake levels keep their order.
  set_max_delay $core_clk_period -ignore_clock_latency -from $launches -to $receivers
  # No common edge exists across the crossing, so hold is not checked there
  set_false_path -hold -from $launches -to $receivers
}

# FIFO storage is read on host_clk only after its write pointer has crossed
# through two host_clk stages; one core_clk period bounds the word's skew
set_max_delay $core_clk_period -ignore_clock_latency -from $fifo_storage -to [get_clocks host_clk]
# The word stays still while it is read, so hold is not checked there
set_false_path -hold -from $fifo_storage -to [get_clocks host_clk]

# The cfg side's holding register is loaded only while the handshake is idle
# and is read on core_clk after the request has crossed, bounded as above
set_max_delay $core_clk_period -ignore_clock_latency -from $config_holding -to [get_clocks core_clk]
# The core takes it only while its synchronized request is high. It is loaded
# again only after the acknowledge has fallen, or after a cfg reset once the
# guard has outlasted the request's synchronizer, so it stays still while the
# core may take it and hold is not checked there
set_false_path -hold -from $config_holding -to [get_clocks core_clk]

# The core side's status holding register, read on cfg_clk after its request
# has crossed, bounded to one core_clk period
set_max_delay $core_clk_period -ignore_clock_latency -from $status_holding -to [get_clocks cfg_clk]
# It stays still while cfg takes it, so hold is not checked there
set_false_path -hold -from $status_holding -to [get_clocks cfg_clk]

{
 "top": "greipaldin_eq",
 "files": [
  "rtl/greipaldin_eq_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/bit_synchronizer.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/sram_256x64.sv",
  "rtl/regfile_128x64.sv",
  "rtl/sample_buffer.sv",
  "rtl/equalizer_lane.sv",
  "rtl/decision_resolver.sv",
  "rtl/lms_adapter.sv",
  "rtl/output_buffer.sv",
  "rtl/record_control.sv",
  "rtl/histogram_updater.sv",
  "rtl/readout_fifo.sv",
  "rtl/readout_stream.sv",
  "rtl/register_file.sv",
  "rtl/config_transfer.sv",
  "rtl/status_transfer.sv",
  "rtl/greipaldin_eq.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "host_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "cfg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "host_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "greipaldin_eq_tb",
  "files": [
   "model/greipaldin_eq_model.sv",
   "tb/greipaldin_eq_stimulus.sv",
   "tb/axi_stream_checker.sv",
   "tb/register_port_checker.sv",
   "tb/greipaldin_eq_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=backpressure +seed=2",
   "+test=registers +seed=3",
   "+test=resets +seed=4",
   "+test=random_start +seed=5 +verilator+rand+reset+2",
   "+test=transfer_resets +seed=6",
   "+test=readout_resets +seed=7",
   "+test=histogram_forwarding +seed=8",
   "+test=wide_values +seed=9",
   "+test=idle_commands +seed=10",
   "+test=reset_overlap +seed=11 +watchdog_us=200",
   "+test=command_transfer +seed=12 +watchdog_us=500"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/greipaldin_eq_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_record",
  "claimed": 512
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

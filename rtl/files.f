// shared package
rtl/greipaldin_eq_pkg.sv

// wrappers and synchronizers
rtl/clock_gate.sv
rtl/bit_synchronizer.sv
rtl/reset_synchronizer.sv
rtl/sram_256x64.sv
rtl/regfile_128x64.sv

// datapath
rtl/sample_buffer.sv
rtl/equalizer_lane.sv
rtl/decision_resolver.sv
rtl/lms_adapter.sv
rtl/output_buffer.sv

// control and crossings
rtl/record_control.sv
rtl/histogram_updater.sv
rtl/readout_fifo.sv
rtl/readout_stream.sv
rtl/register_file.sv
rtl/config_transfer.sv
rtl/status_transfer.sv

// top
rtl/greipaldin_eq.sv

// Macro simulation models. Synthesis takes the macros from Liberty and must
// not read these.
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_128x64.v

# Greipaldin-EQ 1,500 MHz speed grade: sign-off limits, from the specification
# (timing at SS, 0.63 V, 100 C with OCV). Same function, outline and macros as the
# 1,400 MHz grade; core_clk is the 60 GBd symbol rate divided by 40.
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 instances

[limits]
ir_drop_pct = 2                # static drop per rail

# Clocks by mode; scan_clk exists in shift only
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.666              # 1.5 GHz, rounded down to the picosecond
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Port budgets, counted from the mean clock arrival at the block's registers
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "decision_*"
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "readout_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Neighbours' drive and load at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power mesh on M8 and M9

# Macro power assumed for the IR-drop target: the 1,400 MHz figures of 3.0 and
# 2.5 mW scaled by 1.5 / 1.4 and rounded up
[power]
macro_mw.fakeram_256x64 = 3.22
macro_mw.fakeregfile_128x64 = 2.68

# Throughput: one 8,192-symbol record every 512 cycles in steady state
[[goal]]
figure = "bench_cycles_per_record"
max = 512

# The outline of the 1,400 MHz grade, fixed at RTL freeze: the 297.00 x 185.76 um bounding box of the L
# that 63% starting utilization gives for the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 55171

# Sign-off settings that both speed grades share, from the implementation;
# each grade's configuration includes this file

# Port budgets in scan shift, our own: the tester drives and strobes every
# pin a quarter of the scan clock's period from its edge, functional pins
# included, since they toggle freely while shifting. An output may change
# from the strobe on, a quarter period before the next edge; half of that
# is taken as its hold budget.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.5, 1.0]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.5, 1.0]

[[timing.port]]
name = "decision_*"
modes = ["shift"]
output_ns = [0.5, 1.0]

[[timing.port]]
name = "readout_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.5, 1.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.5, 1.0]

# Crossings between core_clk, host_clk and cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset_sync.u_release_sync.q", "u_config_transfer.acknowledge", "u_config_transfer.configuration_needed", "u_config_transfer.request", "u_readout_fifo.core_acknowledge", "u_readout_fifo.core_request", "u_readout_fifo.delivered_gray", "u_readout_fifo.host_acknowledge", "u_readout_fifo.host_request", "u_readout_fifo.read_gray", "u_readout_fifo.write_gray", "u_status_transfer.acknowledge", "u_status_transfer.request"]
reason = "Gray pointers of the readout FIFO, the four-phase request and acknowledge levels, and the cfg reset level that resets the status transfer's core side, each through a two-stage bit_synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.release_first", "u_core_reset_sync.release_second"]
reason = "raw reset into the reset synchronizer's asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset_sync.release_first", "u_host_reset_sync.release_second"]
reason = "raw reset into the reset synchronizer's asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.release_first", "u_cfg_reset_sync.release_second"]
reason = "raw reset into the reset synchronizer's asynchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_config_transfer.holding_config", "u_config_transfer.holding_command"]
reason = "cfg holding register, loaded only once the core has seen the request low (acknowledge fallen, or the guard after a cfg reset outlasting the request synchronizer); the core loads it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_status_transfer.holding"]
reason = "core holding register, stable while the request is high; cfg loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_readout_fifo.storage_data", "u_readout_fifo.storage_kind", "u_readout_fifo.storage_last"]
reason = "FIFO words written on core_clk and read on host_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["u_readout_stream.*", "u_register_file.*"]
to = ["scan_out"]
reason = "the last flip-flop of the host_clk and cfg_clk chains drives scan_out, which only shift mode uses; in func mode the port is bounded as asynchronous. The stitching ends the host_clk chain on a readout stream register and the cfg_clk chain on a register file register (scan_chain_ends in flow/settings.tcl), neither of which launches a crossing; each grade's flow report reports/4_scan_chains.rpt lists the last flip-flops"

# Our own macro models: the kit's RAM model ORs writes into the old word and
# its register-file model has other ports than the LEF
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The project's own faults: sign-off plants each patch in a copy of the
# project, and the named bench run must fail there while it passes here
# (verification plan, Planted faults).
[[fault]]
patch = "tests/cases/faults/core_ready_before_config.patch"
fails = "bench:run/test=resets,seed=4"

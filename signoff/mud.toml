include = "signoff/mud.limits.toml"
design = "design.json"
# The kit's DRC deck took 68 minutes on an unrouted GDS of this die (run 48); a routed one holds more shapes.
patience = 8

[files]
synth = "build/mud/1_synth.v"
odb = "build/mud/6_final.odb"
gds = "build/mud/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/mud.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mud_shift.sdc"]

# The run-time LEF gives each SRAM input a gate area, so that the router's antenna repair covers those nets.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM view limits these inputs to 0.04 ns of slew, which no sky130hd driver meets at the slow corner.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns input slew limit is below any sky130hd driver's at ss; the SDC's 0.75 ns limit holds there"

# CLOCK-DOMAIN CROSSINGS
# The configuration crossing of the specification (Clocks, resets and modes): a four-phase request and
# acknowledge between clk and ring_clk, each through a two-flop synchronizer, with the settings held
# in ring_clk registers while the core loads them.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request_reg", "u_config_sync.acknowledge_reg", "apply_pending_reg"]
reason = "request (clk to ring_clk), acknowledge and the pending apply (ring_clk to clk) are levels that stay up until the other side answers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage_reg"]
modes = ["func"]
reason = "the core reset is synchronized on clk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.first_stage_reg"]
modes = ["func"]
reason = "the ring reset is synchronized on ring_clk for assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_codes", "u_config_sync.held_block_rows", "u_config_sync.held_threshold",
    "u_config_sync.held_llr_scale", "u_config_sync.held_llr_clip", "u_config_sync.held_apply_reg"]
reason = "the held settings are written on the ring_clk edge before acknowledge rises and stay until the next request; the core loads them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["status_snapshot"]
reason = "the snapshot holds from the edge that raises request, and through a core reset until its release; the ring copies it on the strobe that follows the synchronized request, within four ring_clk edges of request falling, inside the minimum reset length"

[power]
workload = "test=workload,seed=1"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, and test_mode only holds the internal resets inactive for scan"

# PORTS THE SPECIFICATION LEAVES TO THE PROJECT
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

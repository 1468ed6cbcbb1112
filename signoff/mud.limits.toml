# Bangweulu-MUD joint-detection multiuser detector, level mud (flat)
kind = "block"
kit = "sky130hd"
# Twice the estimate of 126,000 cells that the first synthesis gave at LANES = 4, the fewest lanes
# whose factor banks fit a 512-word SRAM. The first plan of about 37,000 counted one cell per gate-equivalent.
cells = 252000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# PORT BUDGETS
[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "mf_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "soft_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_slot_cycles"
max = 9000

# OUTLINE
# Bounding box of the L outline frozen at RTL freeze: 3,790.40 x 2,529.60 um, 45% utilization over the L core.
[[goal]]
figure = "die_area_um2"
max = 9588196

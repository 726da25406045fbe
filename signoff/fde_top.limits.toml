# fde_top: the equalizer top with four fde_branch instances.
# The specification's limits. Paths and lists that follow the
# implementation stay in signoff/fde_top.toml.

kind = "block"
kit = "ihp-sg13g2"
cells = 46000                  # planned size of the top's own logic, as corrected at its first synthesis

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; each branch takes the other half

[routing]
top_layer = "TopMetal1"        # signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 for power

# Clocks. Functional mode first; scan shift runs every domain at 25 MHz.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.2338             # 138.24 MHz
uncertainty_ns = [0.05, 0.2171]

[[timing.clock]]
name = "clk_radio"
modes = ["func"]
period_ns = 32.552             # 30.72 MHz
uncertainty_ns = [0.05, 0.9766]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]

# Every port, clocks, resets and scan included, in every mode: the
# driver and load of the surrounding chip logic.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Port budgets, functional mode. Each interface's budget applies to
# every port of it in its own direction.
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pil_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: one 128-chip block per antenna every 4,608 core cycles.
# The sustained workload prints FIGURE block_cycles.
[[goal]]
figure = "bench_block_cycles"
max = 4608

# Outline with memory test and spare cells: four branches, channels
# within 40 um and the strip at 52% starting utilization set it, and
# this ceiling allows for the added logic (6,650,190 um2 without them).
[[goal]]
figure = "die_area_um2"
max = 7000000

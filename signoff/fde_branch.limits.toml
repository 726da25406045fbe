# fde_branch: one antenna partition, hardened once and placed four times.
# The specification's limits. Paths and lists that follow the
# implementation stay in signoff/fde_branch.toml.

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the planned 16,000 cells

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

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
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]

# Every port, in every mode: a branch port is driven and loaded by the
# top's registers and buffers. Its budgets are the project's.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Outline with memory test and spare cells: 1.5:1 at 52% starting
# utilization sets it, and this ceiling allows for the added logic
# (999,763 um2 without them).
[[goal]]
figure = "die_area_um2"
max = 1040000

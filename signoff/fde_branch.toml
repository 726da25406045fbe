# ===========================================================================
# fde_branch.toml  Sign-off configuration of the branch partition
# ===========================================================================

include = "signoff/fde_branch.limits.toml"
design  = "designs/fde_branch.json"

[files]
synth = "build/fde_branch/synth/fde_branch.v"
def   = "build/fde_branch/layout/final.def"
gds   = "build/fde_branch/layout/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fde_branch.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fde_branch.shift.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Frozen base layout
# ---------------------------------------------------------------------------

# The layout is built from the base netlist, and the patch stage carries
# the RTL's difference from the base into the routed base database by
# rewiring its cells. It adds, removes and moves no cell, and leaves the
# clock trees, pins and outline of the base as they are.
[frozen]
start  = "build/fde_branch/layout/base.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change of the routed base layout, which keeps its clock trees and placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_mbist.select_latch"]
reason = "the memory test's select reaches the macros through a latch open while clk_core is low, so it changes only with the BIST clock stopped"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_radio_n"]
reason = "scan mode routes each raw reset past its synchronizer to every flop of its domains; the tester holds the resets while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_radio_n"]
reason = "raw resets, asserted at once and released through a two-stage reset synchronizer in each domain that they clear"

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "test controls, constant in each mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_osb.radio_count_gray"]
reason = "Gray-coded block count from clk_radio, one bit changes per block"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.active_q"]
reason = "memory test window from clk_core, which stops the radio side's writes into the overlap-save buffer; the select changes 32 core cycles after it"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The core buses to the top strip are registered on both sides. The top's
# clock-to-output and up to 1.4 mm of buffered wire take 60% of the
# period, which leaves the branch 40% from pin to register. The samples
# and capture enable come across the top on clk_radio, with the top's
# 13 ns and the west channel's wire, and take half the period. Scan data
# keeps 30% of its chain's period outside. Each share holds in both modes.
[[timing.port]]
name      = "cfg_*"
input_pct = [0, 60]

[[timing.port]]
name       = "blk_*"
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name       = "est_*"
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name      = "adv_in"
input_pct = [0, 60]

[[timing.port]]
name      = "pil_word"
input_pct = [0, 60]

[[timing.port]]
name      = "wgt_word"
input_pct = [0, 60]

[[timing.port]]
name       = "res_word"
output_pct = [0, 60]

[[timing.port]]
name       = "prod_*"
output_pct = [0, 60]

[[timing.port]]
name       = "radio_idle"
output_pct = [0, 60]

[[timing.port]]
name       = "init_done"
output_pct = [0, 60]

[[timing.port]]
name       = "sat_pulse"
output_pct = [0, 60]

[[timing.port]]
name       = "mbist_*"
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name      = "smp_*"
input_pct = [0, 50]

[[timing.port]]
name      = "cap_en"
input_pct = [0, 50]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 30]
output_pct = [0, 30]

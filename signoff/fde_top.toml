# ===========================================================================
# fde_top.toml  Sign-off configuration of the equalizer top
# ===========================================================================

include = "signoff/fde_top.limits.toml"
design  = "design.json"

[vars]
branch_views = "build/fde_branch/views/routed"

[files]
synth = "build/fde_top/synth/fde_top.v"
def   = "build/fde_top/layout/final.def"
gds   = "build/fde_top/layout/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fde_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fde_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Memories and the hardened branch
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The routed branch: its abstract, GDS and a timing view of each corner,
# and its own sign-off run on the same GDS
[[macro]]
name   = "fde_branch"
lef    = "$branch_views/fde_branch.lef"
gds    = "build/fde_branch/layout/final.gds"
lib    = { slow = "$branch_views/fde_branch_slow.lib", typical = "$branch_views/fde_branch_typ.lib", fast = "$branch_views/fde_branch_fast.lib" }
report = "build/signoff/fde_branch/report.json"

# ---------------------------------------------------------------------------
# Frozen base layout
# ---------------------------------------------------------------------------

# The layout is built from the base netlist, and the patch stage carries
# the RTL's difference from the base into the routed base database by
# rewiring its cells and spare cells. It adds, removes and moves no cell,
# and leaves the clock trees, pins and outline of the base as they are.
[frozen]
start  = "build/fde_top/layout/base.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change of the routed base layout, which keeps its clock trees and placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register field lies in bits 15:0; the interface ignores the write data above bit 15"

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
from   = ["rst_core_n", "rst_radio_n", "rst_reg_n"]
reason = "scan mode routes each raw reset past its synchronizer to every flop of its domains; the tester holds the resets while the chains shift"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n", "rst_radio_n"]
to     = ["u_branch0.rst_core_n", "u_branch1.rst_core_n", "u_branch2.rst_core_n", "u_branch3.rst_core_n",
          "u_branch0.rst_radio_n", "u_branch1.rst_radio_n", "u_branch2.rst_radio_n", "u_branch3.rst_radio_n"]
reason = "each hardened branch releases the raw resets through its own two-stage reset synchronizers, which the branch's sign-off run checks as reset crossings"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_radio_n", "rst_reg_n"]
reason = "raw resets, asserted at once and released through a two-stage reset synchronizer in each domain that they clear"

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "test controls, constant in each mode"

[[crossing]]
scheme = "synchroniser"
from   = ["cap_en_q"]
reason = "capture enable from clk_radio, seen by the sequencer as the radio side running"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_q"]
reason = "four-phase register request from clk_reg"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack_q"]
reason = "four-phase register acknowledge from clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.write_hold_q", "u_regs.addr_hold_q", "u_regs.wdata_hold_q"]
reason = "request fields held on clk_reg from the request until the acknowledge; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata_q"]
reason = "read data held on clk_core from the acknowledge until the next request; clk_reg loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["u_core_reset.release_out"]
reason = "the synchronized core reset also clears the acknowledge registers on clk_reg; their inputs stay low for three core cycles after its release, so the release meets a constant"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Scan data keeps 30% of its chain's period outside, in both modes. While
# scan shifts the functional ports are held, and each keeps 30% of the
# shift period.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name      = "smp*"
modes     = ["shift"]
input_pct = [0, 30]

[[timing.port]]
name       = "pil_*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = "out_*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = "reg_*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

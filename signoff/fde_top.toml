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
# the RTL's difference from the base into the routed base database. At the
# top it takes one spare cell, and it gives the sequencer's arm registers
# the logic that synthesis gives them from this RTL: 193 new cells in the
# room of filler cells, with the base's 90 gates of the old arm test, which
# then drive nothing, removed. No other cell moves or goes, and the clock
# trees, ports, pins and outline are those of the base.
[frozen]
start  = "build/fde_top/layout/base.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the base's gates of the sequencer's old arm test, which drive nothing once the new logic takes the arm registers"
# The removed gates, as the stage lists them in build/fde_top/layout/patch.removed
except = [
  "_049864_", "_049866_", "_049867_", "_049868_", "_049869_", "_049870_", "_050101_",
  "_050102_", "_050103_", "_050104_", "_050105_", "_050106_", "_050107_", "_050108_",
  "_050109_", "_050110_", "_050111_", "_050112_", "_050113_", "_050114_", "_050115_",
  "_050116_", "_050117_", "_050118_", "_050119_", "_050120_", "_050121_", "_050122_",
  "_050123_", "_050124_", "_050125_", "_050126_", "_050127_", "_050128_", "_050129_",
  "_050130_", "_055515_", "_055516_", "_055517_", "_055518_", "_055519_", "_055520_",
  "_055521_", "_055522_", "_055523_", "_055524_", "_055525_", "_055526_", "_055527_",
  "_055528_", "_055529_", "_062779_", "_062782_", "_062785_", "_062786_", "_062787_",
  "_062788_", "_062789_", "_062790_", "_062791_", "_062792_", "_062793_", "_062794_",
  "_062795_", "_062796_", "_062797_", "_062798_", "_062799_", "_062800_", "_062801_",
  "_062802_", "_062803_", "_062804_", "_062805_", "_062806_", "_062807_", "_062808_",
  "_062809_", "_062810_", "_062811_", "_062812_", "_062813_", "_062814_", "_062815_",
  "_062816_", "_062846_", "rebuffer16885", "rebuffer16886", "rebuffer16887",
  "rebuffer16888"
]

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

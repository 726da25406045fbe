{
  "top": "fde_branch",
  "files": [
    "rtl/ihp/mem_2p256x32.v",
    "rtl/ihp/mem_1p256x64.v",
    "rtl/ihp/clock_gate.v",
    "rtl/ihp/sync_2ff.v",
    "rtl/ihp/reset_sync.v",
    "rtl/fde_twiddle_rom.v",
    "rtl/fde_mbist_port.v",
    "rtl/fde_mbist.v",
    "rtl/fde_osb.v",
    "rtl/fde_bctl.v",
    "rtl/fde_fft.v",
    "rtl/fde_binmac.v",
    "rtl/fde_branch.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "clk_radio",
      "period_ns": 32.552,
      "target_ns": 32.552
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_radio_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_top_tb",
    "files": [
      "rtl/ihp/rev_tie.v",
      "rtl/fde_regs.v",
      "rtl/fde_seq.v",
      "rtl/fde_pilq.v",
      "rtl/fde_combine.v",
      "rtl/fde_outq.v",
      "rtl/fde_covacc.v",
      "rtl/fde_smooth.v",
      "rtl/fde_recip.v",
      "rtl/fde_solver_lane.v",
      "rtl/fde_solver.v",
      "rtl/fde_top.v",
      "tests/tb/fde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_branch0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=radio_reset",
      "+test=reg_reset",
      "+test=all_resets +seed=6",
      "+test=gaps +seed=7",
      "+test=long_stalls",
      "+test=skew",
      "+test=startup",
      "+test=arming",
      "+test=mbist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/fde_branch.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

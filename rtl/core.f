// ===========================================================================
// core.f  Core RTL of both levels, leaves first
// ===========================================================================
rtl/fde_twiddle_rom.v
rtl/fde_mbist_port.v
rtl/fde_mbist.v
rtl/fde_osb.v
rtl/fde_bctl.v
rtl/fde_fft.v
rtl/fde_binmac.v
rtl/fde_branch.v
rtl/fde_regs.v
rtl/fde_seq.v
rtl/fde_pilq.v
rtl/fde_combine.v
rtl/fde_outq.v
rtl/fde_covacc.v
rtl/fde_smooth.v
rtl/fde_recip.v
rtl/fde_solver_lane.v
rtl/fde_solver.v
rtl/fde_top.v

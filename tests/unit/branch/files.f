tests/unit/branch/tb_branch.sv
rtl/fde_branch.v
rtl/fde_osb.v
rtl/fde_bctl.v
rtl/fde_binmac.v
rtl/fde_fft.v
rtl/fde_twiddle_rom.v
rtl/ihp/reset_sync.v
rtl/ihp/sync_2ff.v
rtl/ihp/clock_gate.v
rtl/ihp/mem_1p256x64.v
rtl/ihp/mem_2p256x32.v
rtl/fde_mbist.v
rtl/fde_mbist_port.v

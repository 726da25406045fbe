// ===========================================================================
// files.f  Sources of the memory self-test bench
// ===========================================================================
tests/unit/mbist/mbist_faults.sv
tests/unit/mbist/tb_fde_mbist.sv
rtl/fde_mbist.v
rtl/fde_mbist_port.v
rtl/fde_osb.v
rtl/ihp/mem_2p256x32.v
rtl/ihp/mem_1p256x64.v
rtl/ihp/clock_gate.v
rtl/ihp/sync_2ff.v

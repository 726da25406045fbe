// ===========================================================================
// ihp.f  Kit wrappers for IHP SG13G2
// ===========================================================================
rtl/ihp/mem_2p256x32.v
rtl/ihp/mem_1p256x64.v
rtl/ihp/clock_gate.v
rtl/ihp/sync_2ff.v
rtl/ihp/reset_sync.v
rtl/ihp/rev_tie.v

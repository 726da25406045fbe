// ===========================================================================
// sky130.f  Kit wrappers for sky130
// ===========================================================================
rtl/sky130/mem_2p256x32.v
rtl/sky130/mem_1p256x64.v
rtl/sky130/clock_gate.v
rtl/sky130/sync_2ff.v
rtl/sky130/reset_sync.v
rtl/sky130/rev_tie.v

// ===========================================================================
// files.f  Sources of the product path bench
// ===========================================================================
tests/unit/outq/tb_fde_outq.sv
rtl/fde_combine.v
rtl/fde_outq.v
rtl/ihp/clock_gate.v

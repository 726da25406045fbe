// ===========================================================================
// files.f  Sources of the sequencer and queue bench
// ===========================================================================
tests/unit/seq/tb_fde_seq.sv
rtl/fde_seq.v
rtl/fde_pilq.v
rtl/fde_combine.v
rtl/fde_outq.v
rtl/ihp/clock_gate.v

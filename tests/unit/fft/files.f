// ===========================================================================
// files.f  Sources of the FFT bench
// ===========================================================================
tests/unit/fft/tb_fde_fft.sv
rtl/fde_fft.v
rtl/fde_twiddle_rom.v
rtl/ihp/clock_gate.v
rtl/ihp/mem_2p256x32.v

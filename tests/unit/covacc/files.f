tests/unit/covacc/tb_fde_covacc.sv
rtl/fde_covacc.v
rtl/ihp/clock_gate.v

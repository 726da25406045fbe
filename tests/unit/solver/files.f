tests/unit/solver/tb_solver.sv
rtl/fde_smooth.v
rtl/fde_recip.v
rtl/fde_solver_lane.v
rtl/fde_solver.v
rtl/ihp/clock_gate.v

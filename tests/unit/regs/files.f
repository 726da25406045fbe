tests/unit/regs/tb_fde_regs.sv
rtl/fde_regs.v
rtl/ihp/sync_2ff.v
rtl/ihp/reset_sync.v
rtl/ihp/rev_tie.v

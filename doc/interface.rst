.. ===========================================================================
.. interface.rst  FDE equalizer ports, registers and resets
.. ===========================================================================

====================================
FDE equalizer: interface
====================================

1. Register port
================

The register port is a four-phase request and acknowledge on ``clk_reg``. The
requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, waits for ``reg_ack``, then drops ``reg_req`` and waits for
``reg_ack`` to fall. ``reg_rdata`` is valid while ``reg_ack`` is high after a
read. The register bank lives in the core domain. The request level crosses to
``clk_core`` through a two-stage synchronizer, the core performs the access
once, and its acknowledge level crosses back the same way. Addresses are word
addresses. Reads of unused addresses return 0 and writes to them are ignored.

2. Register map
===============

The table gives every register. RW fields read back what was written.

====== ============= ====== ============ ===============================================================
Addr   Name          Access Reset        Fields
====== ============= ====== ============ ===============================================================
0x00   ID            RO     0x0FDE0100   identification
0x01   CTRL          RW     0            [0] enable
0x02   ARM           RW     0            write: [15:0] start block S, arms the pilot; read: [16] armed, [15:0] S
0x03   CONFIG        RW     0x0000C434   [3:0] out_exp (4), [6:4] mu (3), [10:8] nu (4), [15:12] w_exp (12)
0x04   DLOAD         RW     64           [15:0] diagonal loading d
0x05   PFLOOR        RW     16           [15:0] pivot floor, 0 acts as 1
0x06   STATUS        RO/W1C 0            [0] skew, [1] arm late, [2] radio reset disarmed the pilot (sticky, write 1 clears);
                                         [8] armed, [9] block running, [10] zeroing done (live)
0x07   BLOCK_COUNT   RO     0            [15:0] index n of the next block the sequencer considers
0x08   SKIP_COUNT    RO/WC  0            [15:0] skipped eligible blocks, saturating; any write clears
0x09   BLOCK_EXP     RO     0            [4a+3:4a] block exponent of branch a's last FFT
0x0A   SAT_COUNT     RO/WC  0            [8a+7:8a] saturated bins of branch a, saturating at 255; any write clears
====== ============= ====== ============ ===============================================================

3. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer in
each level that uses it. The table gives what each reset alone does and its
minimum length.

============== ================ =====================================================================================
Reset          Minimum length   Effect alone
============== ================ =====================================================================================
``rst_core_n`` 8 ``clk_core``   clears every core register, the pilot queue and the output queue; ``pil_ready`` and
                                ``out_valid`` low; zeroing pass of 256 cycles after release; register bank to reset
                                values; a register request in flight is acknowledged after release
``rst_radio_n`` 4 ``clk_radio`` clears the write pointers and block counts, drops ``cap_en``; the core holds the
                                sequencer while the radio is in reset, lets the running block finish, disarms the pilot
                                and sets the radio-reset flag; block indices restart at 0
``rst_reg_n``  4 ``clk_reg``    clears the register port's ``clk_reg`` side; ``reg_ack`` low; a write in flight is
                                performed whole or not at all; register contents are kept
============== ================ =====================================================================================

No port accepts a transfer while the logic behind it is in reset:
``pil_ready`` and ``out_valid`` are low during a core reset, samples are not
captured while ``cap_en`` is low, and ``reg_ack`` stays low during a register
or core reset.

#!/usr/bin/env python3
# ===========================================================================
# gen_fault.py  Faulty copies of the register port and bank
# ===========================================================================

import argparse
import pathlib
import sys

SOURCE = 'rtl/fde_regs.v'
BANNER = '// fde_regs.v  Register port handshake and core register bank\n'

# ---------------------------------------------------------------------------
# Faults: case of tb_fde_regs that must fail, description, edits
# ---------------------------------------------------------------------------

READ_ON_ACCESS = (
    "  always @(posedge clk_core or negedge rst_core_n) begin\n"
    "    if (!rst_core_n) begin\n"
    "      core_rdata_q <= 32'd0;\n"
    "    end else if (access) begin\n")
READ_A_CYCLE_LATE = (
    "  reg access_late_q;\n"
    "\n"
    "  always @(posedge clk_core) begin\n"
    "    access_late_q <= access;\n"
    "  end\n"
    "\n"
    "  always @(posedge clk_core or negedge rst_core_n) begin\n"
    "    if (!rst_core_n) begin\n"
    "      core_rdata_q <= 32'd0;\n"
    "    end else if (access_late_q) begin\n")

REQUEST_RESET = (
    "  always @(posedge clk_reg or negedge rst_reg_n) begin\n"
    "    if (!rst_reg_n) begin\n"
    "      req_q <= 1'b0;\n"
    "    end else begin\n"
    "      req_q <= reg_req;\n"
    "    end\n"
    "  end\n")
REQUEST_NO_RESET = (
    "  always @(posedge clk_reg) begin\n"
    "    req_q <= reg_req;\n"
    "  end\n")

HOLD_NO_RESET = (
    "  always @(posedge clk_reg) begin\n"
    "    if (accept) begin\n")
HOLD_DATA_RESET = (
    "  always @(posedge clk_reg or negedge rst_reg_n) begin\n"
    "    if (!rst_reg_n) begin\n"
    "      wdata_hold_q <= 16'd0;\n"
    "    end else if (accept) begin\n")

CONFIG_RESET = (
    "      out_exp_q   <= CONFIG_RESET[3:0];\n"
    "      mu_q        <= CONFIG_RESET[6:4];\n"
    "      nu_q        <= CONFIG_RESET[10:8];\n"
    "      w_exp_q     <= CONFIG_RESET[15:12];\n")

FAULTS = {
    'read_a_cycle_late': (
        'read_while_count_changes write_returns_old_value',
        'Register bank, read data taken a cycle after the access, written by gen_fault.py',
        [(READ_ON_ACCESS, READ_A_CYCLE_LATE)]),
    'request_sync_kept': (
        'arm_after_core_reset',
        'Register port, request synchronizer kept through a core reset, written by gen_fault.py',
        [("    .rst_n (rst_core_n),\n    .d     (req_q),\n", "    .rst_n (rst_reg_n),\n    .d     (req_q),\n")]),
    'pulse_in_access_cycle': (
        'bank_outputs_after_access',
        'Register bank, arm request in the access cycle, written by gen_fault.py',
        [("  assign arm_pulse    = arm_pulse_q;\n",
          "  assign arm_pulse    = write_access && (addr_hold_q == ADDR_ARM);\n")]),
    'sat_clear_drops_bin': (
        'sat_clear_meets_bin',
        'Register bank, a clear drops the bin of its cycle, written by gen_fault.py',
        [("          sat_count_q[8 * branch +: 8] <= {7'd0, sat_pulse[branch]};\n",
          "          sat_count_q[8 * branch +: 8] <= 8'd0;\n")]),
    'address_alias': (
        'write_to_unused_or_read_only',
        'Register bank, writes decode four address bits, written by gen_fault.py',
        [("      case (addr_hold_q)\n        ADDR_CTRL: begin\n",
          "      case ({4'd0, addr_hold_q[3:0]})\n        ADDR_CTRL: begin\n")]),
    'upper_data_kept': (
        'write_data_above_bit_15',
        'Register bank, write data above bit 15 folded in, written by gen_fault.py',
        [("      wdata_hold_q <= reg_wdata[15:0];\n", "      wdata_hold_q <= reg_wdata[15:0] | reg_wdata[31:16];\n")]),
    'request_not_reset': (
        'request_in_register_reset',
        'Register port, request register without reset, written by gen_fault.py',
        [(REQUEST_RESET, REQUEST_NO_RESET)]),
    'config_not_reset': (
        'request_in_core_reset',
        'Register bank, CONFIG kept through a core reset, written by gen_fault.py',
        [(CONFIG_RESET, "")]),
    'ack_kept_in_core_reset': (
        'core_reset_after_access',
        'Register port, acknowledge kept through a core reset, written by gen_fault.py',
        [("  assign ack_rst_n = rst_reg_n & rst_core_n;\n", "  assign ack_rst_n = rst_reg_n;\n")]),
    'refused_clear_wins': (
        'refused_flag',
        'Register bank, a clear of STATUS[3] beats a refused start, written by gen_fault.py',
        [("      refused_q <= mbist_refused || (refused_q && !refused_clear_q);\n",
          "      refused_q <= (mbist_refused || refused_q) && !refused_clear_q;\n")]),
    'write_data_reset': (
        'register_reset_in_write',
        'Register port, held write data cleared by a register reset, written by gen_fault.py',
        [(HOLD_NO_RESET, HOLD_DATA_RESET)]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--list', action='store_true', help='print fault, file and cases, one fault a line')
    parser.add_argument('fault', nargs='?', choices=sorted(FAULTS))
    parser.add_argument('output', nargs='?')
    args = parser.parse_args()

    if args.list:
        for name in sorted(FAULTS):
            print(name, SOURCE, FAULTS[name][0])
        return
    if not args.fault or not args.output:
        parser.error('a fault and an output file are needed')

    _, description, edits = FAULTS[args.fault]
    text = pathlib.Path(SOURCE).read_text()

    # every edit must match, or the copy would not be faulty
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit('gen_fault: %s edit does not match %s' % (args.fault, SOURCE))
        text = text.replace(old, new)
    if text.count(BANNER) != 1:
        sys.exit('gen_fault: banner of %s not found' % SOURCE)
    text = text.replace(BANNER, '// fde_regs.v  %s\n' % description)

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == '__main__':
    main()

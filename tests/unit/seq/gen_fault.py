#!/usr/bin/env python3
# ===========================================================================
# gen_fault.py  Faulty copies of the sequencer and its queues
# ===========================================================================

import argparse
import pathlib
import sys

# ---------------------------------------------------------------------------
# Faults: file, case of tb_fde_seq that must fail, description, edits
# ---------------------------------------------------------------------------

FLAG_SET = (
    "      flags_q[0] <= skew_seen || (flags_q[0] && !status_clear[0]);\n"
    "      flags_q[1] <= arm_late || (flags_q[1] && !status_clear[1]);\n"
    "      flags_q[2] <= (do_radio && armed_q) || (flags_q[2] && !status_clear[2]);\n")
FLAG_CLEAR_WINS = (
    "      flags_q[0] <= (skew_seen || flags_q[0]) && !status_clear[0];\n"
    "      flags_q[1] <= (arm_late || flags_q[1]) && !status_clear[1];\n"
    "      flags_q[2] <= ((do_radio && armed_q) || flags_q[2]) && !status_clear[2];\n")

SKIP_CLEAR_FIRST = (
    "    end else if (skip_clear) begin\n"
    "      skip_count_q <= 16'd0;\n"
    "    end else if (do_skip && (skip_count_q != 16'hFFFF)) begin\n"
    "      skip_count_q <= skip_count_q + 16'd1;\n"
    "    end\n")
SKIP_FIRST = (
    "    end else if (do_skip && (skip_count_q != 16'hFFFF)) begin\n"
    "      skip_count_q <= skip_count_q + 16'd1;\n"
    "    end else if (skip_clear) begin\n"
    "      skip_count_q <= 16'd0;\n"
    "    end\n")

DISARM_FIRST = (
    "    end else if (do_disarm) begin\n"
    "      armed_q       <= 1'b0;\n"
    "    end else if (arm_pulse && !arm_late) begin\n"
    "      armed_q       <= 1'b1;\n"
    "      start_block_q <= arm_start;\n"
    "    end\n")
ARM_FIRST = (
    "    end else if (arm_pulse && !arm_late) begin\n"
    "      armed_q       <= 1'b1;\n"
    "      start_block_q <= arm_start;\n"
    "    end else if (do_disarm) begin\n"
    "      armed_q       <= 1'b0;\n"
    "    end\n")

STOP_SET = (
    "    end else if (enable_last_q && !ctrl_enable) begin\n"
    "      stop_pending_q <= 1'b1;\n")
STOP_CANCELLED = (
    "    end else if (enable_last_q && !ctrl_enable) begin\n"
    "      stop_pending_q <= 1'b1;\n"
    "    end else if (ctrl_enable && !enable_last_q) begin\n"
    "      stop_pending_q <= 1'b0;\n")

START = "  assign do_start  = consider && eligible_q && "

SHADOW_HEADER = (
    "  // Block parameters and shadow configuration, loaded at the start decision\n"
    "  // ===========================================================================\n"
    "\n")
LATE_CONFIG = (
    "  reg  [15:0] config_late_q;\n"
    "\n"
    "  always @(posedge clk) begin\n"
    "    config_late_q <= config_word;\n"
    "  end\n"
    "\n")


def late_config(text):
    """The shadow registers take CONFIG one cycle late."""
    if text.count(SHADOW_HEADER) != 1:
        return None
    text = text.replace(SHADOW_HEADER, SHADOW_HEADER + LATE_CONFIG)
    for field in ('[3:0]', '[6:4]', '[10:8]', '[15:12]'):
        old = '<= config_word%s;' % field
        if text.count(old) != 1:
            return None
        text = text.replace(old, '<= config_late_q%s;' % field)
    return text


FAULTS = {
    'flag_clear_wins': (
        'rtl/fde_seq.v', 'status_clear_meets_set',
        'Sequencer, a sticky clear beats a flag set, written by gen_fault.py',
        [(FLAG_SET, FLAG_CLEAR_WINS)]),
    'skip_beats_clear': (
        'rtl/fde_seq.v', 'skip_clear_meets_skip',
        'Sequencer, a skip beats the count clear, written by gen_fault.py',
        [(SKIP_CLEAR_FIRST, SKIP_FIRST)]),
    'rearm_flushes': (
        'rtl/fde_seq.v', 'arm_while_armed',
        'Sequencer, an arm while armed flushes, written by gen_fault.py',
        [("      flush_q <= do_disarm;\n", "      flush_q <= do_disarm || (arm_pulse && armed_q);\n")]),
    'late_arm_arms': (
        'rtl/fde_seq.v', 'arm_behind_n',
        'Sequencer, an arm behind n arms, written by gen_fault.py',
        [("    end else if (arm_pulse && !arm_late) begin\n", "    end else if (arm_pulse) begin\n")]),
    'arm_before_action': (
        'rtl/fde_seq.v', 'arm_meets_pass_over',
        'Sequencer, an arm tested against n before the cycle\'s action, written by gen_fault.py',
        [("  assign arm_distance = block_index_next - arm_start;\n",
          "  assign arm_distance = block_index_q - arm_start;\n")]),
    'action_after_arm': (
        'rtl/fde_seq.v', 'arm_meets_pass_over',
        'Sequencer, an action in the cycle after an arm request, written by gen_fault.py',
        [("      settled_q <= !action_hold && !do_action && !arm_pulse;\n",
          "      settled_q <= !action_hold && !do_action;\n")]),
    'arm_beats_disarm': (
        'rtl/fde_seq.v', 'arm_meets_stop arm_meets_radio_disarm',
        'Sequencer, an arm beats a disarm, written by gen_fault.py',
        [(DISARM_FIRST, ARM_FIRST)]),
    'disabled_block_waits': (
        'rtl/fde_seq.v', 'enable_after_block_s',
        'Sequencer, a block at or after S waits for the enable, written by gen_fault.py',
        [("  assign do_pass   = consider && !eligible_q;\n",
          "  assign do_pass   = consider && !eligible_q && !(armed_q && start_reached && !ctrl_enable);\n")]),
    'enable_cancels_stop': (
        'rtl/fde_seq.v', 'enable_cleared_and_set',
        'Sequencer, setting the enable cancels a stop, written by gen_fault.py',
        [(STOP_SET, STOP_CANCELLED)]),
    'start_needs_enable': (
        'rtl/fde_seq.v', 'enable_cleared_at_start',
        'Sequencer, the start decision reads the live enable, written by gen_fault.py',
        [(START, START + "ctrl_enable && ")]),
    'config_late': (
        'rtl/fde_seq.v', 'config_at_start',
        'Sequencer, shadow configuration a cycle late, written by gen_fault.py',
        late_config),
    'radio_enable_ignored': (
        'rtl/fde_seq.v', 'arm_after_core_reset',
        'Sequencer, no hold while the capture enable is low, written by gen_fault.py',
        [("  assign radio_hold  = !radio_active_q || (|radio_idle_q);\n", "  assign radio_hold  = |radio_idle_q;\n")]),
    'radio_reset_ignored': (
        'rtl/fde_seq.v', 'radio_reset_at_count',
        'Sequencer, no hold while the radio is in reset, written by gen_fault.py',
        [("  assign action_hold = !init_done_q || radio_hold;\n", "  assign action_hold = !init_done_q;\n")]),
    'pop_late': (
        'rtl/fde_seq.v', 'bench',
        'Sequencer, first pilot pop a bin late, written by gen_fault.py',
        [("  localparam [12:0] POP_FIRST    = 13'd2149;\n", "  localparam [12:0] POP_FIRST    = 13'd2157;\n")]),
    'radio_disarm_at_once': (
        'rtl/fde_seq.v', 'radio_reset_in_block',
        'Sequencer, a radio disarm ends the running block, written by gen_fault.py',
        [("  assign do_radio     = radio_pending_q && block_idle;\n", "  assign do_radio     = radio_pending_q;\n")]),
    'start_needs_room': (
        'rtl/fde_seq.v', 'out_ready_low_at_block',
        'Sequencer, a start waits for an empty output queue, written by gen_fault.py',
        [(START, START + "(out_count == 3'd0) && ")]),
    'flush_keeps_word': (
        'rtl/fde_pilq.v', 'pilot_word_at_flush',
        'Pilot queue, a word transferred in the flush cycle is kept, written by gen_fault.py',
        [("      in_valid_q <= transfer && !flush;\n", "      in_valid_q <= transfer;\n")]),
    'held_bin_replaced': (
        'rtl/fde_outq.v', 'out_ready_low_at_bin output_order',
        'Output queue, a held bin is replaced, written by gen_fault.py',
        [("  assign out_free   = !out_valid_q || out_ready;\n", "  assign out_free   = 1'b1;\n")]),
}


def apply(edits, text):
    """Every edit must match exactly once, or the copy would not be faulty."""
    if callable(edits):
        return edits(text)
    for old, new in edits:
        if text.count(old) != 1:
            return None
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--list', action='store_true', help='print fault, file and cases, one fault a line')
    parser.add_argument('fault', nargs='?', choices=sorted(FAULTS))
    parser.add_argument('output', nargs='?')
    args = parser.parse_args()

    if args.list:
        for name in sorted(FAULTS):
            print(name, FAULTS[name][0], FAULTS[name][1])
        return
    if not args.fault or not args.output:
        parser.error('a fault and an output file are needed')

    source, _, description, edits = FAULTS[args.fault]
    text = pathlib.Path(source).read_text()
    text = apply(edits, text)
    if text is None:
        sys.exit('gen_fault: %s edit does not match %s' % (args.fault, source))

    name = pathlib.Path(source).name
    banner_start = '// %s  ' % name
    lines = text.splitlines(keepends=True)
    banners = [index for index, line in enumerate(lines) if line.startswith(banner_start)]
    if len(banners) != 1:
        sys.exit('gen_fault: banner of %s not found' % source)
    lines[banners[0]] = '// %s  %s\n' % (name, description)

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(''.join(lines))


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
# ===========================================================================
# gen_fault.py  Faulty copies of the memory self-test controller
# ===========================================================================

import argparse
import pathlib
import sys

CONTROLLER = 'rtl/fde_mbist.v'
PORT = 'rtl/fde_mbist_port.v'
BUFFER = 'rtl/fde_osb.v'

BANNERS = {
    CONTROLLER: '// fde_mbist.v  March C- memory self-test controller of one level\n',
    PORT: '// fde_mbist_port.v  Memory self-test pattern and compare at one memory\n',
    BUFFER: '// fde_osb.v  Overlap-save buffer capture and block count crossing\n',
}

# ---------------------------------------------------------------------------
# Faults: source, cases of tb_fde_mbist that must fail, description, edits
# ---------------------------------------------------------------------------

FAULTS = {
    'fail_never_collected': (
        CONTROLLER,
        '2p_stuck_at_0 1p_stuck_at_0 compare_check',
        'Memory test controller, fail bits never taken from the memories, written by gen_fault.py',
        [("            fail_q <= port_fail;\n", "            fail_q <= fail_q;\n")]),
    'compare_check_lost': (
        CONTROLLER,
        'compare_check',
        'Memory test controller, compare check never inverts, written by gen_fault.py',
        [("  wire       op_invert  = check_q && (element_q == ELEMENT_LAST) && (background_q == 3'd0);\n",
          "  wire       op_invert  = 1'b0;\n")]),
    'last_compare_lost': (
        CONTROLLER,
        '2p_last_read 1p_last_read',
        'Memory test controller, gate closed before the last compare, written by gen_fault.py',
        [("      finished_q <= !issue_q && !read_q;\n", "      finished_q <= !issue_q;\n")]),
    'compare_early': (
        CONTROLLER,
        'clean',
        'Memory test controller, compare a cycle ahead of the read data, written by gen_fault.py',
        [("      compare_q <= read_q;\n", "      compare_q <= op_read;\n")]),
    'compare_background_early': (
        PORT,
        'clean',
        'Memory test compare, compare background taken a cycle early, written by gen_fault.py',
        [("          compare_background_q <= background_q;\n", "          compare_background_q <= background;\n")]),
    'collect_early': (
        CONTROLLER,
        'clean_after_check',
        'Memory test controller, fail bits taken before the branches clear theirs, written by gen_fault.py',
        [("          end else if (collect_wait_q[2]) begin\n", "          end else if (collect_wait_q[1]) begin\n")]),
    'down_element_ascends': (
        CONTROLLER,
        'clean',
        'Memory test controller, M3 runs up, written by gen_fault.py',
        [("  wire       descending = (element_q == 3'd3) || (element_q == 3'd4);\n",
          "  wire       descending = (element_q == 3'd4);\n")]),
    'guard_lost': (
        CONTROLLER,
        'clean',
        'Memory test controller, select requested as the window opens, written by gen_fault.py',
        [("  assign guard_end      = active_q && !bist_en_q && (guard_q == 5'd31);\n",
          "  assign guard_end      = active_q && !bist_en_q;\n")]),
    'select_unlatched': (
        CONTROLLER,
        'clean',
        'Memory test controller, select straight from its register, written by gen_fault.py',
        [("  assign bist_en            = select_latch & rst_n;\n", "  assign bist_en            = bist_en_q;\n")]),
    'radio_writes_kept': (
        BUFFER,
        'clean',
        'Overlap-save buffer, radio writes kept in the test window, written by gen_fault.py',
        [("  assign buf_wr_en   = capture_valid & ~test_window_radio;\n",
          "  assign buf_wr_en   = capture_valid;\n")]),
    'fail_never_set': (
        PORT,
        '2p_stuck_at_0 1p_stuck_at_0 compare_check',
        'Memory test compare, fail bit never set, written by gen_fault.py',
        [("    end else if (checked_q && (|mismatch_q)) begin\n      fail_q <= 1'b1;\n",
          "    end else if (checked_q && (|mismatch_q)) begin\n      fail_q <= 1'b0;\n")]),
    'top_byte_ignored': (
        PORT,
        '2p_stuck_at_0 1p_stuck_at_0',
        'Memory test compare, top byte not compared, written by gen_fault.py',
        [("        mismatch_q[group] <= |difference[GROUP * group +: GROUP];\n",
          "        mismatch_q[group] <= (group < GROUPS - 1) && (|difference[GROUP * group +: GROUP]);\n")]),
    'clear_lost': (
        PORT,
        'clean_after_check',
        'Memory test compare, fail bit kept over a new start, written by gen_fault.py',
        [("    end else if (clear) begin\n      fail_q <= 1'b0;\n",
          "    end else if (clear) begin\n      fail_q <= fail_q;\n")]),
}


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

    # every edit must match, or the copy would not be faulty
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit('gen_fault: %s edit does not match %s' % (args.fault, source))
        text = text.replace(old, new)
    banner = BANNERS[source]
    if text.count(banner) != 1:
        sys.exit('gen_fault: banner of %s not found' % source)
    name = pathlib.Path(source).name
    text = text.replace(banner, '// %s  %s\n' % (name, description))

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
# ===========================================================================
# gen_fault.py  Faulty copies of the branch units for the branch bench
# ===========================================================================

import argparse
import pathlib
import sys

# ---------------------------------------------------------------------------
# Faults: file, run of the branch bench that must fail, description, edits
# ---------------------------------------------------------------------------

EARLY_WORDS_RESET = (
    "      always @(posedge copy_clk or negedge rst_core_n) begin\n"
    "        if (!rst_core_n) begin\n"
    "          early_words_q[32 * word +: 32] <= 32'd0;\n")
EARLY_WORDS_TRACK_RESET = (
    "      always @(posedge copy_clk or negedge rst_track_n) begin\n"
    "        if (!rst_track_n) begin\n"
    "          early_words_q[32 * word +: 32] <= 32'd0;\n")

FAULTS = {
    'early_words_track_reset': (
        'rtl/fde_osb.v', 'branch_radio_start',
        'Overlap-save buffer, early words cleared by a radio reset, written by gen_fault.py',
        [(EARLY_WORDS_RESET, EARLY_WORDS_TRACK_RESET)]),
}


def apply(edits, text):
    """Every edit must match exactly once, or the copy would not be faulty."""
    for old, new in edits:
        if text.count(old) != 1:
            return None
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--list', action='store_true', help='print fault, file and run, one fault a line')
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
    text = apply(edits, pathlib.Path(source).read_text())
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

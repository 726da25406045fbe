#!/usr/bin/env python3
# ===========================================================================
# gen_fault.py  Output queue copies with one cycle of added latency
# ===========================================================================

import argparse
import pathlib
import re
import sys

# ---------------------------------------------------------------------------
# Edits of each fault
# ---------------------------------------------------------------------------

# delay: the sum passes one more register before the queue, so the output
# register loads a cycle late
DELAY_REGISTER = (
    '  // ===========================================================================\n'
    '  // Added input register\n'
    '  // ===========================================================================\n'
    '\n'
    '  reg        late_valid;\n'
    '  reg [35:0] late_data;\n'
    '  reg [7:0]  late_bin;\n'
    '\n'
    '  always @(posedge clk or negedge rst_n) begin\n'
    '    if (!rst_n) begin\n'
    '      late_valid <= 1\'b0;\n'
    '      late_data  <= 36\'d0;\n'
    '      late_bin   <= 8\'d0;\n'
    '    end else begin\n'
    '      late_valid <= in_valid;\n'
    '      late_data  <= in_data;\n'
    '      late_bin   <= in_bin;\n'
    '    end\n'
    '  end\n'
    '\n')

PORTS_END = '  output [2:0]  count\n);\n\n'


def delay(text):
    """Body reads the added register in place of the inputs."""
    if text.count(PORTS_END) != 1:
        return None
    ports, body = text.split(PORTS_END)
    for name in ('valid', 'data', 'bin'):
        body = re.sub(r'\bin_%s\b' % name, 'late_%s' % name, body)
    return ports + PORTS_END + DELAY_REGISTER + body


def bypass(text):
    """The output register never takes a bin straight from the input."""
    old = "  assign bypass     = out_free && (stored_q == 3'd0) && in_valid;\n"
    if text.count(old) != 1:
        return None
    return text.replace(old, "  assign bypass     = 1'b0;\n")


FAULTS = {'bypass': bypass, 'delay': delay}

DESCRIPTION = {
    'bypass': 'Output queue, bypass removed, written by gen_fault.py',
    'delay': 'Output queue, one input cycle added, written by gen_fault.py',
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('fault', choices=sorted(FAULTS))
    parser.add_argument('source')
    parser.add_argument('output')
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()

    # every edit must match, or the copy would not be faulty
    text = FAULTS[args.fault](text)
    if text is None:
        sys.exit('gen_fault: %s edit does not match %s' % (args.fault, args.source))

    banner = '// fde_outq.v  Combined spectrum output queue and port register\n'
    if text.count(banner) != 1:
        sys.exit('gen_fault: banner of %s not found' % args.source)
    text = text.replace(banner, '// fde_outq.v  %s\n' % DESCRIPTION[args.fault])

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == '__main__':
    main()

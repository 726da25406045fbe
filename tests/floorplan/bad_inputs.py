#!/usr/bin/env python3
# ===========================================================================
# bad_inputs.py  Faulty layouts and constraints for the layout checks
# ===========================================================================

import re
import sys

MEMORY = re.compile(r"^(\s*-\s+\S+\s+RM_IHPSG13_\S+.*\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|S|FN|FS)(\b.*)$")
SUPPLY = re.compile(r"\(\s+\*\s+VDD!\s+\)\s*")


def rotated_memory(lines):
    """One placed memory turned to R90."""
    for index, line in enumerate(lines):
        match = MEMORY.match(line)
        if match:
            lines[index] = match.group(1) + "W" + match.group(3) + "\n"
            return lines
    sys.exit("bad_inputs: no placed memory found")


def open_supply(lines):
    """The memories' VDD! pins taken off the VDD net."""
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            inside = True
        elif inside and SUPPLY.search(line):
            lines[index] = SUPPLY.sub("", line, count=1)
            return lines
    sys.exit("bad_inputs: no connection of VDD! found")


def tied_test_enable(lines):
    """One clock gate's test enable moved from scan_en to a tie-low cell."""
    components = "".join(lines)
    gate = re.search(r"^\s*-\s+(\S+)\s+sg13g2_slgcp_1\b", components, re.M)
    tie = re.search(r"^\s*-\s+(\S+)\s+sg13g2_tielo\b", components, re.M)
    if not gate or not tie:
        sys.exit("bad_inputs: no clock gate or tie-low cell found")
    test_enable = f"( {gate.group(1)} SCE )"
    tie_output = f"( {tie.group(1)} L_LO )"
    removed = added = False
    for index, line in enumerate(lines):
        if test_enable in line and not removed:
            lines[index] = line.replace(test_enable, "", 1)
            removed = True
        elif tie_output in line and not added:
            lines[index] = line.replace(tie_output, f"{tie_output} {test_enable}", 1)
            added = True
    if not (removed and added):
        sys.exit("bad_inputs: test enable or tie output not found among the nets")
    return lines


def moved_clock_gate(lines):
    """The FFT's coarse clock gate moved 400 um away from the clk_core pin."""
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*-\s+u_fft\.u_gate\.u_gate\s+sg13g2_slgcp_1\b.*?\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$",
                         line, re.S)
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) - 400000}{match.group(3)}"
            return lines
    sys.exit("bad_inputs: the FFT's clock gate was not found placed on one line")


def short_straps(lines):
    """The top's supply pins cut back 7.68 um from the west and east edges."""
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+)\s+-?\d+\s*\)", "".join(lines), re.M)
    if not die:
        sys.exit("bad_inputs: no die area found")
    west, east = int(die.group(1)) + 7680, int(die.group(2)) - 7680
    box = re.compile(r"^(\s*\+\s+LAYER\s+TopMetal2\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)(.*)$", re.S)
    fixed = re.compile(r"^\s*\+\s+FIXED\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+N\b")
    inside = supply = False
    port = []
    cut = 0
    for index, line in enumerate(lines):
        if line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside and re.match(r"^\s*-\s+(VDD|VSS)\s", line):
            supply = True
        elif inside and re.match(r"^\s*-\s+", line):
            supply = False
        if not (inside and supply):
            continue
        if box.match(line):
            port.append(index)
        match = fixed.match(line)
        if match:
            anchor = int(match.group(1))
            for port_index in port:
                parts = box.match(lines[port_index])
                x0, y0, x1, y1 = (int(parts.group(number)) for number in range(2, 6))
                left, right = west - anchor, east - anchor
                if x1 <= left:
                    x0, x1 = left, left + 2000
                elif x0 >= right:
                    x0, x1 = right - 2000, right
                else:
                    x0, x1 = max(x0, left), min(x1, right)
                lines[port_index] = f"{parts.group(1)}( {x0} {y0} ) ( {x1} {y1} ){parts.group(6)}"
                cut += 1
            port = []
    if cut == 0:
        sys.exit("bad_inputs: no TopMetal2 supply pin found")
    return lines


def unmatched_constraint(lines):
    """A false path to a pin that the design does not have."""
    lines.append("set_false_path -to [get_pins u_missing_unit/missing_register/D]\n")
    return lines


def unconstrained_output(lines):
    """Output delays left out, so the outputs are unconstrained endpoints."""
    return [line for line in lines if not line.lstrip().startswith("set_output_delay")]


FAULTS = {
    "rotated_memory": rotated_memory,
    "open_supply": open_supply,
    "tied_test_enable": tied_test_enable,
    "moved_clock_gate": moved_clock_gate,
    "short_straps": short_straps,
    "unmatched_constraint": unmatched_constraint,
    "unconstrained_output": unconstrained_output,
}

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as stream:
    lines = stream.readlines()
with open(target, "w") as stream:
    stream.writelines(FAULTS[fault](lines))
print(f"bad_inputs: {fault} written to {target}")

#!/usr/bin/env python3
# ===========================================================================
# handoff_port_check.py  Hand-off SDC port slacks against sign-off's
# ===========================================================================

import argparse
import sys


class Unreadable(Exception):
    pass


def read_result(path):
    """Session facts and {(port, side): (direction, clock, slack)} of a result."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"no result {path}: {error.strerror}")
    if not lines or not lines[0].startswith("session\t") or lines[-1] != "end":
        raise Unreadable(f"{path} is cut short or has no session line")
    session = lines[0].split("\t")
    if len(session) != 6:
        raise Unreadable(f"{path}: unreadable session line")
    slacks = {}
    for line in lines[1:-1]:
        words = line.split("\t")
        if len(words) != 7 or words[0] != "slack" or words[4] not in ("max", "min"):
            raise Unreadable(f"{path}: unreadable line '{line}'")
        value = words[5]
        if value != "none":
            try:
                value = float(value)
            except ValueError:
                raise Unreadable(f"{path}: no slack in '{line}'")
        slacks[(words[1], words[4])] = (words[2], words[3], value)
    if not slacks:
        raise Unreadable(f"{path} holds no port")
    return {"level": session[1], "mode": session[2], "corner": session[3], "sdc": session[4],
            "helper": session[5]}, slacks


def compare(signoff_path, handoff_path, limit):
    """Row of the report and the lines of every miss."""
    signoff, reference = read_result(signoff_path)
    handoff, candidate = read_result(handoff_path)
    for key in ("level", "mode", "corner"):
        if signoff[key] != handoff[key]:
            raise Unreadable(f"{signoff_path} and {handoff_path} differ in {key}")
    if signoff["helper"] != "helper" or handoff["helper"] != "hidden":
        raise Unreadable(f"{handoff_path} did not run with the sign-off installation hidden")

    label = f"{signoff['level']} {signoff['mode']} {signoff['corner']}"
    misses = []
    missing = 0
    worst = (0.0, "-")
    for key in sorted(set(reference) | set(candidate)):
        port, side = key
        if key not in candidate:
            misses.append(f"  {label} {port} {side}: no budget in the hand-off SDC")
            missing += 1
            continue
        if key not in reference:
            misses.append(f"  {label} {port} {side}: budget only in the hand-off SDC")
            missing += 1
            continue
        direction, clock, expected = reference[key]
        _, handoff_clock, found = candidate[key]
        if handoff_clock != clock:
            misses.append(f"  {label} {port} {side}: clock {handoff_clock} against {clock}")
            missing += 1
            continue
        if expected == "none" and found == "none":
            continue
        if "none" in (expected, found):
            misses.append(f"  {label} {port} {side}: slack {found} against {expected}")
            missing += 1
            continue
        difference = (found - expected) * 1000
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{port} ({side})")
        if abs(difference) > limit:
            misses.append(f"  {label} {port} {side}: slack {found:.6f} against {expected:.6f}"
                          f" ({difference:+.1f} ps)")

    ports = len({port for port, _ in reference})
    row = (f"{signoff['level']:<11} {signoff['mode']:<6} {signoff['corner']:<7} {ports:>5} "
           f"{len(reference):>6} {worst[0]:>+9.2f}  {worst[1]}")
    return row, misses, missing, worst[0]


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks of hand-off and sign-off SDCs.")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("results", nargs="+", help="sign-off and hand-off result of each session, in pairs")
    arguments = parser.parse_args()

    lines = [
        "Port slacks of the hand-off SDCs against the sign-off SDCs with the helper",
        "One session a level, mode and corner on the routed netlist with sign-off's",
        "extraction. Each port with a budget is checked at setup (max) and hold (min).",
        f"Worst: hand-off slack less sign-off slack, largest magnitude, in ps; limit {arguments.limit_ps:g} ps.",
        "",
        "Level       Mode   Corner  Ports Checks  Worst ps  Port",
    ]
    misses = []
    missing = 0
    worst = 0.0
    verdict = None
    if len(arguments.results) % 2:
        verdict = "FAIL check-handoff-sdc: results do not come in pairs"
    else:
        try:
            for index in range(0, len(arguments.results), 2):
                row, session_misses, session_missing, session_worst = compare(
                    arguments.results[index], arguments.results[index + 1], arguments.limit_ps)
                lines.append(row)
                misses += session_misses
                missing += session_missing
                worst = max(worst, abs(session_worst))
        except Unreadable as error:
            verdict = f"FAIL check-handoff-sdc: {error}"

    if misses:
        lines += ["", "Misses"] + misses
    if verdict is None:
        differing = len(misses) - missing
        sessions = len(arguments.results) // 2
        if differing or missing:
            verdict = (f"FAIL check-handoff-sdc: {differing} port slacks differ by more than "
                       f"{arguments.limit_ps:g} ps, {missing} port checks missing")
        else:
            verdict = (f"PASS check-handoff-sdc: {sessions} sessions, worst difference {worst:.2f} ps "
                       f"against the {arguments.limit_ps:g} ps limit")
    lines += ["", verdict]

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())

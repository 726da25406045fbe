# ===========================================================================
# antenna_report.py  Violation count of the strict antenna run
# ===========================================================================

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) != 3:
        print("usage: antenna_report.py REPORT.lyrdb SUMMARY.rpt")
        return 2
    report_path, summary_path = sys.argv[1], sys.argv[2]

    # Categories and items of the marker database
    try:
        root = ElementTree.parse(report_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna: {report_path} could not be read ({error})")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"FAIL antenna: {report_path} holds no categories or items")
        return 1
    rules = [category.findtext("name") for category in categories.iter("category")]
    if not rules:
        print(f"FAIL antenna: {report_path} names no rule, so the deck did not run")
        return 1
    counts = Counter(item.findtext("category").strip("'") for item in items.iter("item"))

    # One line a rule, then the verdict
    lines = [f"{rule:<24} {counts.get(rule, 0)}" for rule in rules]
    total = sum(counts.values())
    verdict = "PASS" if total == 0 else "FAIL"
    lines.append(f"{verdict} antenna: {total} violations of {len(rules)} rules")
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.endswith(" 0")))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

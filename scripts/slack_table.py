#!/usr/bin/env python3
"""Setup and hold per mode and corner, before and after a change, as a table.

Usage: slack_table.py BEFORE_REPORT AFTER_REPORT

Reads the slack check of two sign-off reports (build/signoff/NAME/report.json)
and prints an RST list-table of setup, hold, output setup and output hold for
each mode and corner: the worst slack in ps before and after, and the path
after. An item missing from either report, or a line that does not parse,
stops the script.
"""

import json
import re
import sys

KINDS = ["setup", "hold", "output_setup", "output_hold"]
TEXT = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least 0\), (.*?)(?:; .*)?$")


def items(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("slack")
    if check is None:
        sys.exit(f"slack_table: {path} has no slack check")
    result = {}
    for item in check["items"]:
        match = TEXT.match(item["text"])
        if not match:
            sys.exit(f"slack_table: {path}: unparsed item {item['name']}: {item['text']}")
        result[item["name"]] = (float(match.group(1)) * 1000, match.group(2))
    return result


def main():
    before, after = items(sys.argv[1]), items(sys.argv[2])
    names = [name for name in after if name.split("/")[0] in KINDS]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Check, mode, corner")
    print("     - Before (ps)")
    print("     - After (ps)")
    print("     - Worst path after")
    for name in sorted(names, key=lambda n: (KINDS.index(n.split("/")[0]), n.split("/")[1],
                                             "SS TT FF".split().index(n.split("/")[2]))):
        if name not in before:
            sys.exit(f"slack_table: {name} is not in {sys.argv[1]}")
        print(f"   * - {name}")
        print(f"     - {before[name][0]:+.2f}")
        print(f"     - {after[name][0]:+.2f}")
        print(f"     - {after[name][1]}")


if __name__ == "__main__":
    main()

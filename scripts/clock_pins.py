#!/usr/bin/python3
"""Clock transition at every input pin of the clock network, from the flow's clock detail report.

flow/clock_detail.tcl walks the clock network from the clock port and measures the transition at TT on every input
pin of a clock net: trunk and leaf buffers, clock gates, registers, spare cells and SRAMs. This check reads its
section a, prints the table by kind of pin, and fails if any pin is over the 60 ps limit, or if the section or the
table cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checks_common import Check, build_folder, repo_path  # noqa: E402

LIMIT_PS = 60.0
SUMMARY = re.compile(r"^a\. Clock-network input pins over 50 ps at TT: (\d+) of (\d+) \(over the 60 ps limit:\s+(\d+)\), "
                     r"worst ([\d.]+) ps$")
ROW = re.compile(r"^   (trunk buffer|leaf buffer|other clock cell|clock gate|spare clock gate|register|spare flop|SRAM)"
                 r"\s+(\d+)\s+(\d+)\s+([\d.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default="build/flow/reports/final.clock_detail.txt")
    parser.add_argument("--out", default=None, help="build folder (default /var/cache/gladstone/build/checks)")
    options = parser.parse_args()
    check = Check("clock_pins")
    report = check.need(repo_path(options.report), "clock detail report")
    lines = report.read_text().splitlines()
    summary = None
    rows = {}
    for index, line in enumerate(lines):
        match = SUMMARY.match(line.strip())
        if match:
            summary = match
            for row in lines[index + 2:index + 12]:
                found = ROW.match(row)
                if found:
                    rows[found.group(1)] = (int(found.group(2)), int(found.group(3)), float(found.group(4)))
                elif rows:
                    break
            break
    if summary is None:
        check.cannot(f"no section a summary line in {report}")
    if not rows:
        check.cannot(f"no table by kind of pin in {report}")
    pins, over, worst = int(summary.group(2)), int(summary.group(3)), float(summary.group(4))
    if sum(count for count, _, _ in rows.values()) != pins:
        check.cannot(f"the table by kind counts {sum(c for c, _, _ in rows.values())} pins, the summary {pins}")
    if sum(count for _, count, _ in rows.values()) != over:
        check.cannot(f"the table by kind counts {sum(c for _, c, _ in rows.values())} pins over, the summary {over}")
    if "trunk buffer" not in rows or "register" not in rows:
        check.cannot("the table lacks the trunk buffers or the registers: the walk did not cover the network")
    text = [f"Clock-network input pins at TT in {report}", "",
            f"{'pin kind':<18} {'pins':>7} {'over 60 ps':>11} {'worst ps':>9}"]
    text += [f"{kind:<18} {count:>7} {count_over:>11} {kind_worst:>9.1f}" for kind, (count, count_over, kind_worst)
             in rows.items()]
    text += ["", f"{over} of {pins} pins over {LIMIT_PS:.0f} ps, worst {worst:.1f} ps"]
    folder = build_folder(options.out, "")
    (folder / "clock_pins.txt").write_text("\n".join(text) + "\n")
    for line in text[2:]:
        check.say(line)
    figure = f"{over} of {pins} clock-network pins over {LIMIT_PS:.0f} ps at TT, worst {worst:.1f} ps"
    if over or worst > LIMIT_PS:
        check.failed(figure)
    check.passed(figure)


if __name__ == "__main__":
    main()

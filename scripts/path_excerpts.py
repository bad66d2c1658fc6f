#!/usr/bin/env python3
"""Path excerpts from the sign-off timing reports."""

import re
import sys
from pathlib import Path

# Read every path of every mode, corner and check
timing = Path(sys.argv[1])
output = Path(sys.argv[2])
worst = {}
texts = {}
for report in sorted(timing.glob("*/*/*.rpt")):
    check = report.stem
    if check not in ("setup", "hold"):
        continue
    mode, corner = report.parent.parent.name, report.parent.name
    for block in report.read_text().split("Startpoint: ")[1:]:
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not group or not slack:
            sys.exit(f"path_excerpts: unparsed path in {report}")
        key = (mode, corner, check, group.group(1))
        value = float(slack.group(1))
        if key not in worst or value < worst[key][0]:
            start = block.split("\n")[0].strip()
            end = re.search(r"Endpoint: (\S+)", block).group(1)
            worst[key] = (value, start, end)
            texts[key] = "Startpoint: " + block.split("\n\n\n")[0]
if not worst:
    sys.exit(f"path_excerpts: no setup or hold report under {timing}")

# Write one line a path group, then the worst setup and hold paths of each clock in full
with output.open("w") as out:
    out.write("Worst slack per mode, corner, check and path group, in ns, from the sign-off reports\n")
    out.write("Written by scripts/path_excerpts.py\n\n")
    for key in sorted(worst):
        value, start, end = worst[key]
        out.write("%-5s %-2s %-5s %-10s %9.4f  %s -> %s\n" % (*key, value, start, end))
    for key in sorted(worst):
        mode, corner, check, group = key
        if group.startswith("clk_") and ((check == "setup" and corner == "SS") or (check == "hold" and corner == "FF")):
            out.write("\n== %s %s %s %s\n%s\n" % (mode, corner, check, group, texts[key].rstrip()))
print(f"path_excerpts: {len(worst)} path groups written to {output}")

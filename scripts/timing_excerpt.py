#!/usr/bin/env python3
# Worst timing paths of a sign-off run

import pathlib
import re
import sys

run = pathlib.Path(sys.argv[1])
label = sys.argv[2]
slack_line = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")

print(f"Worst path of each mode, corner and check in the sign-off timing reports of {label}")
print(f"(made by scripts/timing_excerpt.py from {run.name}/timing/MODE/CORNER/setup.rpt and hold.rpt)")

for mode in ("func", "shift"):
    for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
        for check in ("setup", "hold"):
            report = run / "timing" / mode / corner / f"{check}.rpt"
            text = report.read_text()

            # Split the report into paths and keep the one with least slack
            paths = [p for p in text.split("\nStartpoint: ") if p.strip()]
            worst = None
            for path in paths:
                lines = path.splitlines()
                found = [slack_line.match(line) for line in lines]
                found = [m for m in found if m]
                if len(found) != 1:
                    sys.exit(f"timing excerpt: no single slack line in a path of {report}")
                slack = float(found[0].group(1))
                if worst is None or slack < worst[0]:
                    worst = (slack, lines)
            if worst is None:
                sys.exit(f"timing excerpt: no path in {report}")

            # Print the path's ends and its totals
            slack, lines = worst
            start = lines[0].removeprefix("Startpoint: ")
            keep = [line for line in lines if line.startswith(("Endpoint:", "Path Group:"))]
            totals = [line for line in lines if re.search(r"data (arrival|required) time$", line)]
            print()
            print(f"{mode} {corner} {check}, {len(paths)} paths reported, worst:")
            print(f"  Startpoint: {start}")
            for line in keep + totals[-2:]:
                print(f"  {line.strip()}")
            print(f"  slack {slack:.4f} ns ({'MET' if slack >= 0 else 'VIOLATED'})")

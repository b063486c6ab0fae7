#!/usr/bin/env python3
"""Table of the flow's figures by stage, from its timing reports and logs."""

import argparse
import re
from pathlib import Path

STAGES = [
    ("place", "place_timing.txt", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp",
                                   "3_4_place_resized", "3_5_place_dp"]),
    ("cts", "cts_timing.txt", ["4_1_cts"]),
    ("grt", "grt_timing.txt", ["5_1_grt"]),
    ("route", None, ["5_2_route", "5_3_fillcell"]),
    ("final", "final_timing.txt", ["6_1_fill", "6_report", "6_1_merge"]),
]


def slacks(path):
    found = {}
    if path and path.exists():
        for match in re.finditer(r"^(setup|hold) (\w+): worst (-?[\d.]+) ps, total negative (-?[\d.]+) ps",
                                 path.read_text(), re.M):
            check, corner, worst, total = match.groups()
            found[check, corner] = (float(worst), float(total))
        area = re.search(r"^Design area ([\d.]+) um\^2", path.read_text(), re.M)
        if area:
            found["area"] = float(area.group(1))
    return found


def runtime(logs, steps):
    seconds = 0.0
    memory = 0.0
    for step in steps:
        log = logs / f"{step}.log"
        if not log.exists():
            continue
        match = re.search(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+).*Peak memory: (\d+)KB", log.read_text())
        if match:
            hours, minutes, secs, peak = match.groups()
            seconds += int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
            memory = max(memory, int(peak) / 1024)
    return seconds, memory


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the stage reports")
    parser.add_argument("--logs", required=True, help="folder of the flow's logs")
    args = parser.parse_args()
    work = Path(args.work)
    logs = Path(args.logs)

    overflow = "-"
    grt_log = logs / "5_1_grt.log"
    if grt_log.exists():
        reports = re.findall(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks",
                             grt_log.read_text())
        overflow = reports[-1] if reports else "0"
    markers = "-"
    route = work / "route_drc.txt"
    if route.exists():
        match = re.search(r"^route: (\d+) router markers", route.read_text(), re.M)
        markers = match.group(1) if match else "-"

    header = ("stage", "setup slow", "hold slow", "setup fast", "hold fast", "area um2", "overflow",
              "markers", "time s", "peak MB")
    rows = [header]
    for stage, report, steps in STAGES:
        figures = slacks(work / report if report else None)
        row = [stage]
        for check, corner in (("setup", "slow"), ("hold", "slow"), ("setup", "fast"), ("hold", "fast")):
            if (check, corner) in figures:
                worst, total = figures[check, corner]
                row.append(f"{worst:.1f} / {total:.1f}")
            else:
                row.append("-")
        row.append(f"{figures['area']:.0f}" if "area" in figures else "-")
        row.append(overflow if stage == "grt" else "-")
        row.append(markers if stage == "route" else "-")
        seconds, memory = runtime(logs, steps)
        row += [f"{seconds:.0f}", f"{memory:.0f}"]
        rows.append(row)

    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("slack in ps as worst / total negative; area of cells and macros; overflow in tracks at global "
          "route; markers of the router's last check")


if __name__ == "__main__":
    main()

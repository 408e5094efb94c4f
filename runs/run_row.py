#!/usr/bin/env python3
"""Prints one row of the run table in runs/runs.rst from a flow build folder."""
import re
import sys
from pathlib import Path

STAGES = [
    ("3_4_place", "placement"),
    ("3_5_place_repair", "placement repair"),
    ("4_2_cts_repair", "clock tree"),
    ("5_1_global_route", "global route"),
    ("5_3_route_repair", "detailed route"),
    ("6_final", "final"),
]
LOGS = {
    "3_4_place": "place",
    "3_5_place_repair": "place_repair",
    "4_2_cts_repair": "cts_repair",
    "5_1_global_route": "global_route",
    "5_3_route_repair": "route_repair",
    "6_final": "final",
}


def last(pattern, text):
    found = re.findall(pattern, text, re.MULTILINE)
    return found[-1] if found else None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: run_row.py BUILD_FOLDER RUN_NAME COMMIT")
    build, name, commit = Path(sys.argv[1]), sys.argv[2], sys.argv[3]

    reached = None
    for stage, label in STAGES:
        if (build / f"{stage}.odb").exists():
            reached = (stage, label)
    if reached is None:
        sys.exit(f"no stage database in {build}")
    stage, label = reached
    log = (build / "logs" / f"{LOGS[stage]}.log").read_text()

    wns = last(r"^worst slack max (\S+)", log)
    tns = last(r"^tns max (\S+)", log)
    hold = last(r"^worst slack min (\S+)", log)
    area = last(r"^Design area (\d+) um\^2", log)

    congestion = build / "reports" / "congestion_repaired.rpt"
    if congestion.exists():
        edges = str(len(re.findall(r"^violation type:", congestion.read_text(), re.MULTILINE)))
    else:
        edges = "not run"

    drc = "not run"
    route_log = build / "logs" / "route_repair.log"
    if route_log.exists():
        drc = last(r"^ROUTE (\d+) violations", route_log.read_text()) or "not read"

    cells = [name, label, wns, tns, hold, edges, drc, area, commit]
    missing = [i for i, value in enumerate(cells) if value is None]
    if missing:
        sys.exit(f"{build}: figures not found in {LOGS[stage]}.log")
    print("   ".join(cells))


if __name__ == "__main__":
    main()

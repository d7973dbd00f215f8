#!/usr/bin/env python3
# ------------------------------------------------------------------
# summary.py: tables of hardened partitions for the run record
# ------------------------------------------------------------------
"""Usage: summary.py SIZE [SLEW_PS]

Prints Markdown tables of cells, area, slack, insertion delay and run
time of the three masters built at SIZE, from the flow's reports and
the views' insertion data, at one input slew of the clock pins.  SIZE
may name a variant's folders (full-nch5), and then only the master that
the variant re-hardened is listed.
"""

import json
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
MASTERS = ("mc_channel", "mc_ecc", "mc_frontend")
CORNERS = ("slow", "fast")


def elapsed_seconds(log_folder):
    total = 0.0
    for log in sorted(log_folder.glob("[1-7]_*.log")):
        for match in re.finditer(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)", log.read_text()):
            hours, minutes, seconds = match.groups()
            total += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return total


def supply_drop(report):
    """(VDD %, VSS %) of the final report's IR drop analysis."""
    drops = re.findall(r"Percentage drop\s*:\s*([\d.]+)\s*%", report.read_text())
    if len(drops) != 2:
        raise ValueError(f"{report}: expected two supply drop figures, found {len(drops)}")
    return float(drops[0]), float(drops[1])


def main(argv):
    if len(argv) not in (1, 2):
        sys.exit(__doc__)
    size = argv[0]
    slew = float(argv[1]) if len(argv) == 2 else 60.0

    masters = [master for master in MASTERS if (REPO / "build" / "part" / size / master).is_dir()]
    if not masters:
        sys.exit(f"summary.py: no master is built under build/part/{size}")

    rows, slack_rows, insertion_rows = [], [], []
    for master in masters:
        work = REPO / "build" / "part" / size / master
        report = work / "reports" / "asap7" / master / "base" / "6_corners.json"
        figures = json.loads(report.read_text())
        cells, area = figures["cells"], figures["area_um2"]
        logs = work / "logs" / "asap7" / master / "base"
        minutes = elapsed_seconds(logs) / 60
        vdd, vss = supply_drop(logs / "6_report.log")
        rows.append(f"| {master} | {cells['total']} | {cells['standard']} | {cells['registers']} "
                    f"| {cells['macro']} | {area['standard']:.0f} | {area['macro']:.0f} "
                    f"| {area['core']:.0f} | {100 * figures['utilization']:.1f} "
                    f"| {vdd:.2f} / {vss:.2f} | {minutes:.0f} |")
        slow, fast = figures["corners"]["slow"], figures["corners"]["fast"]
        slack_rows.append(f"| {master} | {slow['setup_wns_ps']:.1f} | {slow['setup_tns_ps']:.1f} "
                          f"| {slow['hold_wns_ps']:.1f} | {fast['setup_wns_ps']:.1f} "
                          f"| {fast['setup_tns_ps']:.1f} | {fast['hold_wns_ps']:.1f} |")
        for corner in CORNERS:
            path = REPO / "build" / "views" / size / master / f"{master}_{corner}.insertion.json"
            insertion = json.loads(path.read_text())
            index = insertion["slews_ps"].index(slew)
            for pin, data in insertion["pins"].items():
                mean = data["rise_mean_ps"][index]
                earliest = data["rise_earliest_ps"][index]
                latest = data["rise_latest_ps"][index]
                insertion_rows.append(
                    f"| {master} | {pin} | {corner} | {data['registers']} | {data['sram_pins']} "
                    f"| {mean:.1f} | {earliest:.1f} | {latest:.1f} | {latest - earliest:.1f} |")

    print("| Master | Cells | Standard cells | Registers | SRAMs | Standard area (um2) "
          "| SRAM area (um2) | Core area (um2) | Utilization (%) | IR drop VDD / VSS (%) "
          "| Run time (min) |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    print("\n".join(rows))
    print()
    print("| Master | SS setup WNS (ps) | SS setup TNS (ps) | SS hold WNS (ps) "
          "| FF setup WNS (ps) | FF setup TNS (ps) | FF hold WNS (ps) |")
    print("|---|---|---|---|---|---|---|")
    print("\n".join(slack_rows))
    print()
    print(f"| Master | Clock pin | Corner | Registers | SRAM pins | Mean (ps) | Earliest (ps) "
          f"| Latest (ps) | Skew (ps) |")
    print("|---|---|---|---|---|---|---|---|---|")
    print("\n".join(insertion_rows))


if __name__ == "__main__":
    main(sys.argv[1:])

#!/usr/bin/env python3
# ------------------------------------------------------------------
# collect.py: a top-level run's outputs and figures
# ------------------------------------------------------------------
"""Usage: collect.py RUN_FOLDER RUN

Copies the final layout, netlist, parasitics and constraints of one run
into RUN_FOLDER/out/, and gathers the figures of the corner and mode
reports, the stage times and the routing DRC count into
out/figures.json and out/figures.txt.  Any missing file or report
line stops it with a non-zero status.
"""

import json
import os
import re
import shutil
import sys

DESIGN = "mc_chip"
CORNERS = ("slow", "fast")
MODES = ("func", "bypass")
IMAGE_LIMIT = 200 * 1024


class CollectError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CollectError(f"{path} is missing or empty")
    return path


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(need(path)), 1):
        line = line.strip()
        if not line:
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise CollectError(f"{path}:{number}: cannot read '{line}'")
        key, value = parts
        try:
            figures[key] = float(value) if re.fullmatch(r"-?[\d.]+(e-?\d+)?", value) else value
        except ValueError:
            figures[key] = value
    return figures


def stage_times(log_dir):
    times = {}
    pattern = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)")
    for name in sorted(os.listdir(log_dir)):
        if not re.match(r"\d_.*\.log$", name):
            continue
        seconds = None
        for line in open(os.path.join(log_dir, name), errors="replace"):
            match = pattern.search(line)
            if match:
                hours, minutes, rest = match.groups()
                seconds = int(hours or 0) * 3600 + int(minutes) * 60 + float(rest)
        if seconds is not None:
            times[name[:-4]] = round(seconds, 1)
    if not times:
        raise CollectError(f"no stage times found in {log_dir}")
    return times


def drc_count(report):
    if not os.path.isfile(report):
        raise CollectError(f"{report} is missing")
    return len(re.findall(r"^\s*violation type:", open(report).read(), re.M))


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    work, run = argv
    results = os.path.join(work, "results", "asap7", DESIGN, run)
    reports = os.path.join(work, "reports", "asap7", DESIGN, run)
    logs = os.path.join(work, "logs", "asap7", DESIGN, run)
    out = os.path.join(work, "out")
    flow_dir = os.path.dirname(os.path.abspath(__file__))

    try:
        os.makedirs(out, exist_ok=True)
        copies = {"6_final.odb": f"{DESIGN}.odb", "6_final.v": f"{DESIGN}.v",
                  "6_final.gds": f"{DESIGN}.gds", "6_final.sdc": f"{DESIGN}_flow.sdc"}
        for corner in CORNERS:
            copies[f"6_final_{corner}.spef"] = f"{DESIGN}_{corner}.spef"
        for source, target in copies.items():
            shutil.copyfile(need(os.path.join(results, source)), os.path.join(out, target))
        for mode in MODES:
            shutil.copyfile(need(os.path.join(flow_dir, f"{mode}.sdc")), os.path.join(out, f"{mode}.sdc"))

        image = need(os.path.join(out, f"{DESIGN}.png"))
        if os.path.getsize(image) > IMAGE_LIMIT:
            raise CollectError(f"{image} is {os.path.getsize(image)} bytes, over {IMAGE_LIMIT}")

        figures = {"run": run, "final": read_figures(os.path.join(reports, "6_top_func.fig"))}
        for mode in MODES:
            for corner in CORNERS:
                figures[f"{mode}_{corner}"] = read_figures(os.path.join(reports, f"7_{mode}_{corner}.fig"))
        figures["stage_seconds"] = stage_times(logs)
        figures["route_drc"] = drc_count(os.path.join(reports, "5_route_drc.rpt"))

        for corner in CORNERS:
            for check in ("setup", "hold", "inter_setup", "inter_hold"):
                key = f"{corner}.{check}.wns"
                if key not in figures["final"]:
                    raise CollectError(f"6_top_func.fig has no {key}")
    except (CollectError, OSError) as error:
        print(f"collect.py: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(out, "figures.json"), "w") as handle:
        json.dump(figures, handle, indent=2, sort_keys=True)
    with open(os.path.join(out, "figures.txt"), "w") as handle:
        handle.write(summary(figures))
    print(summary(figures), end="")
    return 0


def summary(figures):
    final = figures["final"]
    lines = [f"Run {figures['run']}: final report, functional mode", "",
             f"{'Check':<14}{'Corner':<8}{'WNS (ps)':>10}{'TNS (ps)':>12}{'Failing':>9}"]
    for check in ("setup", "hold", "inter_setup", "inter_hold"):
        for corner in CORNERS:
            lines.append(f"{check:<14}{corner:<8}{final[f'{corner}.{check}.wns']!s:>10}"
                         f"{final[f'{corner}.{check}.tns']!s:>12}{int(final[f'{corner}.{check}.failing']):>9}")
    lines += ["", f"Top-level cells {int(final['cells.count'])}, area {final['cells.area']} um2, "
              f"routing DRC {figures['route_drc']}", ""]

    lines.append(f"{'Mode':<8}{'Corner':<8}{'Clock':<10}{'Pins':>5}{'Early min':>11}{'Late max':>10}{'Skew':>8}")
    for mode in MODES:
        for corner in CORNERS:
            table = figures[f"{mode}_{corner}"]
            clocks = {}
            for key, value in table.items():
                match = re.fullmatch(rf"{corner}\.pin\.(.+)\.clock", key)
                if match and value != "none":
                    clocks.setdefault(value, []).append(match.group(1))
            for clock in sorted(clocks):
                late = [table[f"{corner}.pin.{pin}.late"] for pin in clocks[clock]]
                early = [table[f"{corner}.pin.{pin}.early"] for pin in clocks[clock]]
                lines.append(f"{mode:<8}{corner:<8}{clock:<10}{len(late):>5}{min(early):>11.1f}"
                             f"{max(late):>10.1f}{max(late) - min(late):>8.1f}")
    lines += ["", "Stage times (s): " + ", ".join(f"{name} {seconds:g}"
                                                  for name, seconds in figures["stage_seconds"].items()), ""]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare.py: the tool's run against the baseline, bar by bar
# ------------------------------------------------------------------
"""Usage: compare.py --base BASE.json [--rerun RERUN.json] --tool TOOL.json

Exits 0 when every bar passes, 1 when one fails, and 2 when a judge
file cannot be read or lacks a figure.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from judge import WINDOW_FRACTION, lag_window  # noqa: E402

AREA_LIMIT = 1.03


class CompareError(Exception):
    pass


def figure(data, *keys):
    value = data
    trail = []
    for key in keys:
        trail.append(str(key))
        if isinstance(value, dict) and key in value:
            value = value[key]
        elif isinstance(value, list) and isinstance(key, int) and 0 <= key < len(value):
            value = value[key]
        else:
            raise CompareError(f"{data['_path']}: no figure {'.'.join(trail)}")
    return value


def number(data, *keys):
    value = figure(data, *keys)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CompareError(f"{data['_path']}: {'.'.join(map(str, keys))} is not a number")
    return value


def count(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CompareError(f"{what} is not a number: {value!r}")
    return value


def load(path, run):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CompareError(f"{path}: {error}")
    if not isinstance(data, dict) or data.get("format") != "egeria-judge/1":
        raise CompareError(f"{path}: not a judge file")
    data["_path"] = path
    if figure(data, "run", "run") != run:
        raise CompareError(f"{path}: judges run '{data['run']['run']}', expected '{run}'")
    if "partial" in data:
        raise CompareError(f"{path}: partial judge ({data['partial']})")
    for key in ("balance", "lag", "flat", "trunk", "placement", "area"):
        figure(data, key)
    if not data["balance"] or not data["lag"] or not data["flat"] or not data["trunk"]:
        raise CompareError(f"{path}: an empty section")
    return data


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def mark(ok):
    return "pass" if ok else "FAIL"


def keyed(items, *names):
    return {tuple(item[name] for name in names): item for item in items}


def compare(runs):
    base, tool = runs["base"], runs["tool"]
    rerun = runs.get("rerun")
    order = [name for name in ("base", "rerun", "tool") if name in runs]
    for name in order:
        if (runs[name]["run"]["size"], runs[name]["run"]["arrangement"]) != \
                (base["run"]["size"], base["run"]["arrangement"]):
            raise CompareError(f"{runs[name]['_path']}: judges another size or arrangement than the baseline")
    lines = []
    bars = {}

    # Balance
    groups = {name: keyed(runs[name]["balance"], "clock", "mode", "corner", "analysis") for name in order}
    rows = []
    ok = True
    if set(groups["tool"]) != set(groups["base"]):
        raise CompareError("base and tool judge different clocks, modes or corners")
    for key in sorted(groups["tool"]):
        item = groups["tool"][key]
        period = count(item["period"], "clock period")
        if period != groups["base"][key]["period"]:
            raise CompareError(f"the period of {key[0]} in {key[1]} differs from the baseline's")
        window = WINDOW_FRACTION * period
        passed = count(item["spread"], "balance spread") <= window and item["pass"] is True
        ok &= passed
        rows.append(list(key) + [groups[name][key]["spread"] if key in groups[name] else "-" for name in order]
                    + [round(window, 3), mark(passed)])
    bars["balance"] = ok
    lines += ["Balance (spread, ps)"] + table(["Clock", "Mode", "Corner", "Analysis"] + order + ["Window", "Bar"], rows)

    # Lag
    rows = []
    ok = True
    lags = {name: keyed(runs[name]["lag"], "instance", "mode", "corner", "analysis") for name in order}
    sizes = {runs[name]["run"]["size"] for name in order}
    if len(sizes) != 1:
        raise CompareError(f"the runs are of different sizes: {', '.join(sorted(sizes))}")
    windows = lag_window(sizes.pop())
    for key in sorted(lags["tool"]):
        item = lags["tool"][key]
        if item["role"] not in windows:
            raise CompareError(f"lag of {key} has no corner role")
        low, high = windows[item["role"]]
        passed = low <= count(item["lag"], "lag") <= high and item["pass"] is True
        ok &= passed
        rows.append(list(key) + [lags[name][key]["lag"] if key in lags[name] else "-" for name in order]
                    + [f"{low:g}..{high:g}", mark(passed)])
    bars["lag"] = ok
    lines += ["", "Lag (ps)"] + table(["Instance", "Mode", "Corner", "Analysis"] + order + ["Window", "Bar"], rows)

    # Flat timing
    flats = {name: keyed(runs[name]["flat"], "mode", "corner") for name in order}
    if set(flats["tool"]) != set(flats["base"]):
        raise CompareError("base and tool judge different flat sessions")
    rows = []
    hold_ok = setup_ok = True
    for key in sorted(flats["tool"]):
        item = flats["tool"][key]
        hold_fails = count(item["hold"]["violations"], "hold violations")
        crossing_fails = sum(count(crossing["hold"]["violations"], "crossing hold violations")
                             for crossing in item["crossings"])
        passed = hold_fails == 0 and crossing_fails == 0
        hold_ok &= passed
        rows.append(list(key) + ["hold fails"] + [flats[name][key]["hold"]["violations"]
                                                  + sum(c["hold"]["violations"] for c in flats[name][key]["crossings"])
                                                  for name in order] + ["0", mark(passed)])
        if item["role"] != "slow":
            continue
        for measure in ("wns", "tns"):
            reference = count(flats["base"][key]["setup"][measure], f"base setup {measure}")
            value = count(item["setup"][measure], f"tool setup {measure}")
            passed = value >= reference
            setup_ok &= passed
            rows.append(list(key) + [f"setup {measure}"] + [flats[name][key]["setup"][measure] for name in order]
                        + [f">= {reference}", mark(passed)])

        # The clk_ctrl and clk_div crossings inside a channel are not
        # inter-partition paths, so they are held to no violation, as
        # their hold is.
        value = count(item["crossing_setup"]["wns"], "tool crossing setup wns")
        passed = value >= 0
        setup_ok &= passed
        rows.append(list(key) + ["crossing setup wns"] + [flats[name][key]["crossing_setup"]["wns"] for name in order]
                    + [">= 0", mark(passed)])
    bars["hold"] = hold_ok
    bars["setup"] = setup_ok
    lines += ["", "Flat timing (ps)"] + table(["Mode", "Corner", "Figure"] + order + ["Limit", "Bar"], rows)

    # Trunk
    rows = []
    ok = True
    trunks = {name: keyed(runs[name]["trunk"], "mode", "corner") for name in order}
    for key in sorted(trunks["tool"]):
        item = trunks["tool"][key]
        passed = not item["violations"]
        ok &= passed
        rows.append(list(key) + [f"{len(trunks[name][key]['violations'])} / {trunks[name][key]['worst_slew']}"
                                 for name in order] + [mark(passed)])
    legal = tool["placement"]["legal"] is True
    ok &= legal
    rows.append(["placement", "-"] + ["legal" if runs[name]["placement"]["legal"] else "illegal" for name in order]
                + [mark(legal)])
    bars["trunk"] = ok
    lines += ["", "Trunk (violations / worst slew ps)"] + table(["Mode", "Corner"] + order + ["Bar"], rows)

    # Other checks
    rows = []
    ok = True
    missing = [name for name in order if not runs[name].get("signoff") or runs[name]["signoff"]["missing"]]
    if missing:
        ok = False
        rows.append(["signoff", "not run for " + ", ".join(missing)] + ["-"] * len(order) + ["FAIL"])
    else:
        checks = {name: runs[name]["signoff"]["checks"] for name in order}
        for check in sorted(checks["base"]):
            counts = {name: checks[name][check]["failed_items"] if check in checks[name] else None for name in order}
            statuses = {name: checks[name][check]["status"] if check in checks[name] else "absent" for name in order}
            noise = abs(counts["base"] - counts["rerun"]) if rerun and counts.get("rerun") is not None else 0
            passed = counts["tool"] is not None and statuses["tool"] != "error" and \
                counts["tool"] <= counts["base"] + noise
            ok &= passed
            rows.append([check, statuses["tool"]] + ["-" if counts[name] is None else counts[name] for name in order]
                        + [mark(passed)])
        if rerun is None:
            lines.append("note: no rerun, so the other checks allow no noise")
    bars["other checks"] = ok
    lines += ["", "Other checks (failing items)"] + table(["Check", "Tool status"] + order + ["Bar"], rows)

    # Area
    reference = number(base, "area", "chip_area")
    value = number(tool, "area", "chip_area")
    passed = value <= AREA_LIMIT * reference
    bars["area"] = passed
    rows = [["chip standard cells"] + [runs[name]["area"]["chip_area"] for name in order]
            + [f"<= {AREA_LIMIT * reference:.4f}", mark(passed)],
            ["top standard cells"] + [runs[name]["area"]["top_area"] for name in order] + ["-", "-"],
            ["top cell count"] + [runs[name]["area"]["top_cells"] for name in order] + ["-", "-"]]
    lines += ["", "Area (um2)"] + table(["Figure"] + order + ["Limit", "Bar"], rows)

    lines += ["", "Bars"] + table(["Bar", "Result"], [[name, mark(value)] for name, value in bars.items()])
    return bars, lines


def main(argv):
    parser = argparse.ArgumentParser(description="Compare the tool's run with the baseline.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--rerun")
    parser.add_argument("--tool", required=True)
    parser.add_argument("--text", help="also write the comparison to this file")
    args = parser.parse_args(argv)
    try:
        runs = {"base": load(args.base, "base"), "tool": load(args.tool, "tool")}
        if args.rerun:
            runs["rerun"] = load(args.rerun, "rerun")
        bars, lines = compare(runs)
    except CompareError as error:
        print(f"compare: error: {error}", file=sys.stderr)
        return 2
    except (KeyError, TypeError, ValueError, IndexError, AttributeError) as error:
        print(f"compare: error: a judge file lacks a figure or holds a wrong type ({error!r})", file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.text:
        with open(args.text, "w") as handle:
            handle.write(text)
    failed = [name for name, passed in bars.items() if not passed]
    if failed:
        print(f"compare: failed bars: {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

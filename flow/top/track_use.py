# ------------------------------------------------------------------
# track_use.py: channel track use from a track_use.tcl run
# ------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

# The router's demand per layer and the segments counted here agree to
# this fraction, or the count does not describe the router's result.
DEMAND_TOLERANCE = 0.02
TRUNK_PREFIX = "egeria_"

PASS_MARK = re.compile(r"^track-use: pass (\w+)$")
TABLE_ROW = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
ITERATION = re.compile(r"^\[INFO GRT-0102\] Start extra iteration (\d+)/(\d+)$")
OVERFLOW = re.compile(r"^=== Overflow Iteration (\d+) - TotalOverflow (\d+) ")
DISABLED = re.compile(r"^\[WARNING GRT-0273\] Disabled NDR \(to reduce congestion\) for net: (\S+)$")
CONGESTED = re.compile(r"^Congested NDR net: (\S+) Edges: (\d+)$")
CLOCKS = re.compile(r"^\[INFO GRT-0019\] Found (\d+) clock nets\.$")
SECONDS = re.compile(r"^track-use: flow pass ([\d.]+) s$")
ERROR = re.compile(r"^\[ERROR (\w+-\d+)\] (.*)$")


class TrackUseError(Exception):
    pass


# ------------------------------------------------------------------
# Log
# ------------------------------------------------------------------
def read_log(path):
    """Router figures of each pass of the log."""
    if not os.path.isfile(path):
        raise TrackUseError(f"{path}: no log")
    passes = {}
    current = None
    done = False
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        mark = PASS_MARK.match(line)
        if mark:
            current = passes.setdefault(mark.group(1), {
                "clock_nets": None, "layers": {}, "iterations": 0, "rounds": [],
                "disabled": [], "overflow": [], "congested": [], "error": None, "seconds": None})
            continue
        if line == "track-use: done":
            done = True
            continue
        if current is None:
            continue
        if match := CLOCKS.match(line):
            current["clock_nets"] = int(match.group(1))
        elif match := TABLE_ROW.match(line):
            name, resource, demand, usage, max_h, max_v, total = match.groups()
            current["layers"][name] = {"resource": int(resource), "demand": int(demand),
                                       "usage": float(usage), "max_h": int(max_h),
                                       "max_v": int(max_v), "overflow": int(total)}
        elif match := ITERATION.match(line):
            current["iterations"] += 1
            if int(match.group(1)) == 1:
                current["rounds"].append(0)
            current["rounds"][-1] += 1
        elif match := OVERFLOW.match(line):
            current["overflow"].append(int(match.group(2)))
        elif match := CONGESTED.match(line):
            current["congested"].append((match.group(1), int(match.group(2))))
        elif match := DISABLED.match(line):
            current["disabled"].append({"net": match.group(1), "congested": current["congested"]})
            current["congested"] = []
        elif match := SECONDS.match(line):
            current["seconds"] = float(match.group(1))
        elif match := ERROR.match(line):
            current["error"] = f"{match.group(1)} {match.group(2)}"
        elif "GRT-0273" in line:
            raise TrackUseError(f"{path}: unparsed GRT-0273 line: {line}")
    if not done and not (passes.get("flow") or {}).get("error"):
        raise TrackUseError(f"{path}: the run did not finish (no 'track-use: done')")
    for name in ("initial", "flow"):
        if name not in passes:
            raise TrackUseError(f"{path}: no {name} pass")
        if passes[name]["clock_nets"] is None:
            raise TrackUseError(f"{path}: {name} pass has no GRT-0019 clock net count")
    if not passes["initial"]["layers"]:
        raise TrackUseError(f"{path}: the initial pass has no final congestion report")
    if not passes["flow"]["layers"] and not passes["flow"]["error"]:
        raise TrackUseError(f"{path}: the flow pass has neither a congestion report nor an error")
    for record in passes.values():
        del record["congested"]
    return passes


# ------------------------------------------------------------------
# Channels, nets, grid and segments
# ------------------------------------------------------------------
def read_channels(path):
    channels = {}
    partitions = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "partition":
            partitions[words[1]] = [float(value) for value in words[2:6]]
        else:
            channels[words[0]] = [float(value) for value in words[1:5]]
    return channels, partitions


def read_nets(path, prefix=TRUNK_PREFIX):
    """Per net its class (trunk, clock or signal) and track cost per layer.

    A trunk net carries the prefix, or the trunk rule assigned or
    recorded by replay (a port-driven root keeps the port's name).
    """
    layers = None
    nets = {}
    for line in open(path):
        if line.startswith("#"):
            layers = line.split("(", 1)[1].rstrip(")\n").split()
            continue
        words = line.split()
        name, rule, recorded, kind = words[:4]
        costs = [int(value) for value in words[4:]]
        if layers is None or len(costs) != len(layers):
            raise TrackUseError(f"{path}: unparsed line: {line.rstrip()}")
        if name.startswith(prefix) or recorded != "-" or rule == prefix + "trunk":
            group = "trunk"
        elif kind == "CLOCK":
            group = "clock"
        else:
            group = "signal"
        nets[name] = (group, dict(zip(layers, costs)))
    return layers, nets


def read_grid(path):
    """Grid pattern and, per layer and channel, gcell ranges and free tracks."""
    grid = None
    cells = {}
    for line in open(path):
        words = line.split()
        if words[0] == "grid":
            count_x, count_y, origin_x, origin_y, step = (int(value) for value in words[1:])
            grid = {"count_x": count_x, "count_y": count_y, "origin_x": origin_x,
                    "origin_y": origin_y, "step": step}
            continue
        layer, channel = words[:2]
        first_x, last_x, first_y, last_y, count = (int(value) for value in words[2:7])
        cells[layer, channel] = {"x": (first_x, last_x), "y": (first_y, last_y), "cells": count,
                                 "free": float(words[7]), "overflow": float(words[8]),
                                 "over": int(words[9])}
    if grid is None:
        raise TrackUseError(f"{path}: no grid line")
    return grid, cells


def read_segments(path):
    """Router segments per net: (x0, y0, layer0, x1, y1, layer1) in dbu."""
    routes = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            continue
        if words == [")"]:
            name = None
            continue
        if len(words) == 1:
            name = words[0]
            routes[name] = []
        elif len(words) == 6 and name is not None:
            routes[name].append((int(words[0]), int(words[1]), words[2],
                                 int(words[3]), int(words[4]), words[5]))
        else:
            raise TrackUseError(f"{path}: unparsed line: {line.rstrip()}")
    return routes


def edge_demand(routes, nets, grid):
    """Tracks used per (layer, x, y) gcell edge and net group."""
    step = grid["step"]
    demand = {}
    for name, segments in routes.items():
        if name not in nets:
            raise TrackUseError(f"net {name} of the segments is not in the net list")
        group, costs = nets[name]
        for x0, y0, layer0, x1, y1, layer1 in segments:
            if layer0 != layer1 or (x0 == x1 and y0 == y1):
                continue
            cost = costs.get(layer0, 1)
            gx0 = (min(x0, x1) - grid["origin_x"]) // step
            gx1 = (max(x0, x1) - grid["origin_x"]) // step
            gy0 = (min(y0, y1) - grid["origin_y"]) // step
            gy1 = (max(y0, y1) - grid["origin_y"]) // step
            if y0 == y1:
                edges = ((x, gy0) for x in range(gx0, gx1))
            else:
                edges = ((gx0, y) for y in range(gy0, gy1))
            for x, y in edges:
                key = (layer0, x, y)
                entry = demand.setdefault(key, {"trunk": 0, "clock": 0, "signal": 0})
                entry[group] += cost
    return demand


# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
def channel_use(layers, channels, grid_cells, demand):
    """Per channel and layer: tracks, demand by group, use and overflow."""
    names = ["die"] + list(channels)
    for channel in names:
        for layer in layers:
            if (layer, channel) not in grid_cells:
                raise TrackUseError(f"grid dump has no {layer} row for channel {channel}")
    used = {(channel, layer): {"trunk": 0, "clock": 0, "signal": 0} for channel in names for layer in layers}
    ranges = [(channel, grid_cells[layers[0], channel]["x"], grid_cells[layers[0], channel]["y"])
              for channel in channels]
    for (layer, x, y), groups in demand.items():
        if layer not in layers:
            continue
        owners = ["die"] + [channel for channel, (x0, x1), (y0, y1) in ranges
                            if x0 <= x <= x1 and y0 <= y <= y1]
        for owner in owners:
            for group, value in groups.items():
                used[owner, layer][group] += value
    table = {}
    for channel in names:
        for layer in layers:
            entry = grid_cells[layer, channel]
            total = sum(used[channel, layer].values())
            tracks = entry["free"] + total
            table[channel, layer] = {
                "tracks": tracks, "used": used[channel, layer],
                "use": 100.0 * total / tracks if tracks > 0 else (math.inf if total else 0.0),
                "trunk_use": 100.0 * used[channel, layer]["trunk"] / tracks if tracks > 0 else 0.0,
                "overflow": entry["overflow"], "over": entry["over"]}
    return table


def check_demand(name, table, layers, router):
    """The segments' demand on the whole die against the router's report."""
    for layer in layers:
        reported = router.get(layer, {}).get("demand")
        if reported is None:
            raise TrackUseError(f"{name} pass: the router reported no demand on {layer}")
        counted = sum(table["die", layer]["used"].values())
        if abs(counted - reported) > DEMAND_TOLERANCE * max(reported, 1):
            raise TrackUseError(f"{name} pass: {counted} tracks counted on {layer} against the "
                                f"router's {reported}, more than {DEMAND_TOLERANCE:.0%} apart")


def summarize(folder, log, run):
    passes = read_log(log)
    channels, partitions = read_channels(os.path.join(folder, "channels.txt"))
    layers, nets = read_nets(os.path.join(folder, "nets.txt"))
    result = {"run": run, "channels": channels, "partitions": partitions, "passes": {}}
    for name, router in passes.items():
        grid, cells = read_grid(os.path.join(folder, f"{name}.grid"))
        segments = os.path.join(folder, f"{name}.segments")
        record = dict(router)
        if os.path.isfile(segments):
            demand = edge_demand(read_segments(segments), nets, grid)
            table = channel_use(layers, channels, cells, demand)
            check_demand(name, table, layers, router["layers"])
            record["channels"] = {f"{channel}/{layer}": value for (channel, layer), value in table.items()}
        else:
            if not router["error"]:
                raise TrackUseError(f"{segments}: missing, and the pass reported no error")
            record["channels"] = {f"{channel}/{layer}": {"overflow": entry["overflow"], "over": entry["over"]}
                                  for (layer, channel), entry in cells.items()}
        result["passes"][name] = record
    result["layers"] = layers
    return result


def write_text(result, stream):
    layers = result["layers"]
    print(f"track use of {result['run']}", file=stream)
    for name, record in result["passes"].items():
        print(file=stream)
        title = "before the overflow iterations" if name == "initial" else "with the flow's arguments"
        print(f"pass {name}, {title}: {record['clock_nets']} clock nets", file=stream)
        if name == "flow":
            rounds = "+".join(str(count) for count in record["rounds"]) or "0"
            print(f"  extra iterations {record['iterations']} ({rounds}), {record['seconds']} s", file=stream)
            for item in record["disabled"]:
                congested = ", ".join(f"{net} {edges}" for net, edges in item["congested"][:6])
                print(f"  GRT-0273 {item['net']} (congested rule nets: {congested or 'not listed'})",
                      file=stream)
            if record["overflow"]:
                print(f"  total overflow after iteration 1: {record['overflow'][0]}, "
                      f"last: {record['overflow'][-1]}", file=stream)
            if record["error"]:
                print(f"  stopped: {record['error']}", file=stream)
        if record["layers"]:
            print("  layer   demand  usage %  overflow (max H / max V / total)", file=stream)
            for layer, row in record["layers"].items():
                print(f"  {layer:<5} {row['demand']:>8} {row['usage']:>8.2f}  "
                      f"{row['max_h']} / {row['max_v']} / {row['overflow']}", file=stream)
        table = record["channels"]
        if not any("use" in value for value in table.values()):
            print("  no segments: channel overflow only", file=stream)
        header = "  channel  " + "".join(f"{layer:>14}" for layer in layers)
        print(header + "   (use % all / trunk, overflow)", file=stream)
        for channel in ["die"] + list(result["channels"]):
            cells = []
            for layer in layers:
                value = table[f"{channel}/{layer}"]
                if "use" in value:
                    text = f"{value['use']:.1f}/{value['trunk_use']:.1f}"
                else:
                    text = "-"
                if value["overflow"]:
                    text += f" !{value['overflow']:.0f}"
                cells.append(f"{text:>14}")
            print(f"  {channel:<8} " + "".join(cells), file=stream)


def main(argv=None):
    parser = argparse.ArgumentParser(description="channel track use from a track_use.tcl run")
    parser.add_argument("folder", help="TRACK_OUT of the run")
    parser.add_argument("log", help="the run's log")
    parser.add_argument("--run", default="", help="name of the run in the summary")
    parser.add_argument("--json", help="also write the figures as JSON")
    args = parser.parse_args(argv)
    try:
        result = summarize(args.folder, args.log, args.run or args.folder)
    except (TrackUseError, OSError, ValueError) as error:
        print(f"track_use: error: {error}", file=sys.stderr)
        return 2
    write_text(result, sys.stdout)
    path = args.json or os.path.join(args.folder, "track_use.json")
    with open(path, "w") as handle:
        json.dump(result, handle, indent=1, default=str)
    failed = result["passes"]["flow"]["error"]
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------
# place_gen.py: top-level placement from an arrangement description
# ------------------------------------------------------------------
"""Usage: place_gen.py ARRANGEMENT --size SIZE --views DIR --out DIR

Reads the arrangement (TOML) and the partition LEF sizes under
DIR/<master>/<master>.lef, and writes into the output folder:

  floorplan.mk    DIE_AREA and CORE_AREA for the flow
  placement.tcl   partition places, blockages and dont-touch nets
  pins.tcl        pin rules read by the IO placement hook
  placement.json  the computed rectangles
"""

import argparse
import json
import os
import re
import sys
import tomllib

SITE_X = 0.054
ROW_Y = 0.27
SNAP = 0.54
ORIENTS = ("R0", "MX", "MY")
EDGES = ("west", "east", "south", "north")


class ArrangementError(Exception):
    pass


def snap(value, step=SNAP):
    return round(round(value / step) * step, 4)


def snap_up(value, step=SNAP):
    count = int(value / step)
    if count * step < value - 1e-9:
        count += 1
    return round(count * step, 4)


# ------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------
def macro_size(lef_path, master):
    if not os.path.exists(lef_path):
        raise ArrangementError(f"partition LEF {lef_path} is missing")
    text = open(lef_path).read()
    block = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$",
                      text, re.M | re.S)
    if not block:
        raise ArrangementError(f"{lef_path} holds no MACRO {master}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        raise ArrangementError(f"MACRO {master} in {lef_path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------
def span_of(value, names, kind, instance):
    picked = value if isinstance(value, list) else [value]
    for name in picked:
        if name not in names:
            raise ArrangementError(f"instance {instance}: unknown {kind} '{name}'")
    first, last = names.index(picked[0]), names.index(picked[-1])
    if last < first:
        raise ArrangementError(f"instance {instance}: {kind} span runs backwards")
    return first, last


def track_sizes(count, gaps, members):
    """Column widths (or row heights) from the instances in each track."""
    sizes = [0.0] * count
    for first, last, size in members:
        if first == last:
            sizes[first] = max(sizes[first], size)
    for first, last, size in members:
        if first != last:
            room = sum(sizes[first:last + 1]) + sum(gaps[first:last])
            if size > room:
                sizes[last] += size - room
    return [snap_up(size) for size in sizes]


def starts(origin, sizes, gaps):
    positions = [origin]
    for index in range(1, len(sizes)):
        positions.append(positions[-1] + sizes[index - 1] + gaps[index - 1])
    return positions


KEYS = {
    "": {"design", "columns", "rows", "channels", "instance", "nets", "blockage", "pins"},
    "channels": {"columns", "rows", "west", "east", "south", "north", "core_margin", "halo"},
    "instance": {"name", "master", "column", "row", "orient", "align", "offset"},
    "nets": {"dont_touch"},
    "blockage": {"gap", "after", "along", "across", "layers"},
    "pins": {"ports", "edge", "at", "follow"},
}


def check_keys(arrangement):
    """Every key must be known, because a stray key in TOML silently
    lands in the table above it."""
    def unknown(table, allowed, where):
        for key, value in table.items():
            if key not in allowed and not (where == "channels" and isinstance(value, dict)):
                raise ArrangementError(f"unknown key '{key}' in {where or 'the top level'}")

    unknown(arrangement, KEYS[""], "")
    unknown(arrangement.get("channels", {}), KEYS["channels"], "channels")
    for size, overrides in arrangement.get("channels", {}).items():
        if isinstance(overrides, dict):
            unknown(overrides, KEYS["channels"], f"channels.{size}")
    unknown(arrangement.get("nets", {}), KEYS["nets"], "nets")
    for kind in ("instance", "blockage", "pins"):
        for entry in arrangement.get(kind, []):
            unknown(entry, KEYS[kind], kind)


def build(arrangement, views, size):
    check_keys(arrangement)
    columns = arrangement["columns"]
    rows = arrangement["rows"]
    channels = {key: value for key, value in arrangement["channels"].items()
                if not isinstance(value, dict)}
    overrides = arrangement["channels"].get(size, {})
    for key in overrides:
        if key not in channels:
            raise ArrangementError(f"channels.{size}.{key} overrides no channel setting")
    channels.update(overrides)
    column_gaps = [float(value) for value in channels["columns"]]
    row_gaps = [float(value) for value in channels["rows"]]
    if len(column_gaps) != len(columns) - 1 or len(row_gaps) != len(rows) - 1:
        raise ArrangementError("channels.columns and channels.rows need one gap between each pair")
    halo = float(channels["halo"])
    margin = float(channels["core_margin"])

    # Partition sizes
    placed = []
    sizes = {}
    for entry in arrangement["instance"]:
        name, master, orient = entry["name"], entry["master"], entry.get("orient", "R0")
        if orient not in ORIENTS:
            raise ArrangementError(f"instance {name}: orientation {orient} is not one of {ORIENTS}")
        if master not in sizes:
            sizes[master] = macro_size(os.path.join(views, master, f"{master}.lef"), master)
        col = span_of(entry["column"], columns, "column", name)
        row = span_of(entry["row"], rows, "row", name)
        placed.append({"name": name, "master": master, "orient": orient,
                       "col": col, "row": row, "size": sizes[master],
                       "align": entry.get("align", ["centre", "centre"]),
                       "offset": entry.get("offset", [0.0, 0.0])})
    names = [item["name"] for item in placed]
    if len(set(names)) != len(names):
        raise ArrangementError("an instance name is used twice")

    # Column widths and row heights include the halo on both sides
    widths = track_sizes(len(columns), column_gaps,
                         [(*item["col"], item["size"][0] + 2 * halo) for item in placed])
    heights = track_sizes(len(rows), row_gaps,
                          [(*item["row"], item["size"][1] + 2 * halo) for item in placed])
    x_starts = starts(snap(channels["west"]), widths, column_gaps)
    y_starts = starts(snap(channels["south"]), heights, row_gaps)
    die = [0.0, 0.0,
           snap_up(x_starts[-1] + widths[-1] + channels["east"]),
           snap_up(y_starts[-1] + heights[-1] + channels["north"])]
    core = [snap_up(margin), snap_up(margin), snap(die[2] - margin), snap(die[3] - margin)]

    # Each instance inside its cell
    for item in placed:
        (c0, c1), (r0, r1) = item["col"], item["row"]
        cell = [x_starts[c0], y_starts[r0],
                x_starts[c1] + widths[c1], y_starts[r1] + heights[r1]]
        width, height = item["size"]
        align_x, align_y = item["align"]
        x = {"west": cell[0] + halo, "east": cell[2] - halo - width,
             "centre": (cell[0] + cell[2] - width) / 2}.get(align_x)
        y = {"south": cell[1] + halo, "north": cell[3] - halo - height,
             "centre": (cell[1] + cell[3] - height) / 2}.get(align_y)
        if x is None or y is None:
            raise ArrangementError(f"instance {item['name']}: bad align {item['align']}")
        x = snap(x + item["offset"][0], SITE_X)
        y = snap(y + item["offset"][1], ROW_Y)
        item["rect"] = [round(x, 4), round(y, 4), round(x + width, 4), round(y + height, 4)]
        grown = [x - halo, y - halo, x + width + halo, y + height + halo]
        if grown[0] < core[0] or grown[1] < core[1] or grown[2] > core[2] or grown[3] > core[3]:
            raise ArrangementError(f"instance {item['name']} with its halo leaves the core {core}")

    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            a, b = first["rect"], second["rect"]
            if a[0] < b[2] + 2 * halo and b[0] < a[2] + 2 * halo and \
               a[1] < b[3] + 2 * halo and b[1] < a[3] + 2 * halo:
                raise ArrangementError(f"{first['name']} and {second['name']} overlap with their halos")

    # Blockages in the channels
    blockages = []
    for entry in arrangement.get("blockage", []):
        kind, after = entry["gap"], entry["after"]
        along, across = entry["along"], entry["across"]
        if kind == "column":
            index = columns.index(after)
            if index >= len(column_gaps):
                raise ArrangementError(f"blockage: no column gap after {after}")
            gap0 = x_starts[index] + widths[index]
            gap1 = x_starts[index + 1]
            rect = [gap0 + across[0] * (gap1 - gap0), core[1] + along[0] * (core[3] - core[1]),
                    gap0 + across[1] * (gap1 - gap0), core[1] + along[1] * (core[3] - core[1])]
        elif kind == "row":
            index = rows.index(after)
            if index >= len(row_gaps):
                raise ArrangementError(f"blockage: no row gap after {after}")
            gap0 = y_starts[index] + heights[index]
            gap1 = y_starts[index + 1]
            rect = [core[0] + along[0] * (core[2] - core[0]), gap0 + across[0] * (gap1 - gap0),
                    core[0] + along[1] * (core[2] - core[0]), gap0 + across[1] * (gap1 - gap0)]
        else:
            raise ArrangementError(f"blockage: gap must be column or row, not {kind}")
        rect = [snap(rect[0], SITE_X), snap(rect[1], ROW_Y), snap(rect[2], SITE_X), snap(rect[3], ROW_Y)]
        blockages.append({"rect": rect, "layers": list(entry["layers"])})

    # Pin rules
    rules = []
    for entry in arrangement.get("pins", []):
        edges = entry["edge"] if isinstance(entry["edge"], list) else [entry["edge"]]
        for edge in edges:
            if edge not in EDGES:
                raise ArrangementError(f"pins {entry['ports']}: edge {edge} is not one of {EDGES}")
        follow = bool(entry.get("follow", False))
        if follow == ("at" in entry):
            raise ArrangementError(f"pins {entry['ports']}: give exactly one of at and follow")
        if not follow and len(edges) != 1:
            raise ArrangementError(f"pins {entry['ports']}: a pin group at a fixed place needs one edge")
        rules.append({"ports": list(entry["ports"]), "edges": edges,
                      "at": float(entry.get("at", -1.0)), "follow": follow})

    return {"design": arrangement["design"], "die": die, "core": core, "halo": halo,
            "instances": [{key: item[key] for key in ("name", "master", "orient", "rect")}
                          for item in placed],
            "blockages": blockages, "dont_touch": list(arrangement.get("nets", {}).get("dont_touch", [])),
            "pins": rules}


# ------------------------------------------------------------------
# Writers
# ------------------------------------------------------------------
BANNER = "# " + "-" * 66


def header(name, description, source):
    return (f"{BANNER}\n# {name}: {description}\n{BANNER}\n"
            f"# Generated by flow/top/place_gen.py from {source}. Do not edit.\n\n")


def write_floorplan(plan, path, source):
    die = " ".join(f"{value:.3f}" for value in plan["die"])
    core = " ".join(f"{value:.3f}" for value in plan["core"])
    with open(path, "w") as handle:
        handle.write(header("floorplan.mk", "die and core of the arrangement", source))
        handle.write(f"export DIE_AREA  = {die}\nexport CORE_AREA = {core}\n")


def write_placement(plan, path, source):
    lines = [header("placement.tcl", "partition places, blockages, dont-touch nets", source).rstrip("\n"),
             f"set partition_halo {plan['halo']}", "", "set partition_places {"]
    for item in plan["instances"]:
        x, y = item["rect"][:2]
        lines.append(f"  {{{item['name']} {x:.3f} {y:.3f} {item['orient']}}}")
    lines += ["}", "", "set channel_blockages {"]
    for blockage in plan["blockages"]:
        rect = " ".join(f"{value:.3f}" for value in blockage["rect"])
        lines.append(f"  {{{{{rect}}} {{{' '.join(blockage['layers'])}}}}}")
    lines += ["}", "", "set dont_touch_nets {" + " ".join(plan["dont_touch"]) + "}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_pins(plan, path, source):
    lines = [header("pins.tcl", "pin rules of the arrangement", source).rstrip("\n"),
             "set pin_rules {"]
    for rule in plan["pins"]:
        ports = " ".join(rule["ports"])
        edges = " ".join(rule["edges"])
        lines.append(f"  {{{{{ports}}} {{{edges}}} {rule['at']} {int(rule['follow'])}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(description="top-level placement from an arrangement")
    parser.add_argument("arrangement")
    parser.add_argument("--size", required=True, help="view size, which may override channel widths")
    parser.add_argument("--views", required=True, help="folder holding <master>/<master>.lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        with open(args.arrangement, "rb") as handle:
            arrangement = tomllib.load(handle)
        plan = build(arrangement, args.views, args.size)
    except (ArrangementError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        detail = f"missing key {error}" if isinstance(error, KeyError) else str(error)
        print(f"place_gen.py: {args.arrangement}: {detail}", file=sys.stderr)
        return 2

    source = os.path.basename(args.arrangement)
    os.makedirs(args.out, exist_ok=True)
    write_floorplan(plan, os.path.join(args.out, "floorplan.mk"), source)
    write_placement(plan, os.path.join(args.out, "placement.tcl"), source)
    write_pins(plan, os.path.join(args.out, "pins.tcl"), source)
    with open(os.path.join(args.out, "placement.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    print(f"place_gen.py: die {plan['die'][2]:.1f} x {plan['die'][3]:.1f} um, "
          f"{len(plan['instances'])} partitions, {len(plan['blockages'])} blockages")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

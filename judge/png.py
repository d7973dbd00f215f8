#!/usr/bin/env python3
# ------------------------------------------------------------------
# png.py: placement picture with the clock trunk drawn over it
# ------------------------------------------------------------------
"""Usage: png.py ODB PNG --judge JUDGE.json [--width PIXELS]

The trunk nets are taken from the judge's own list, so the stock tree
and the tool's trunk are drawn alike.
"""

import argparse
import json
import os
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy

JUDGE_DIR = os.path.dirname(os.path.abspath(__file__))

BACKGROUND = (255, 255, 255)
DIE = (90, 90, 90)
BLOCK_FILL = (222, 226, 232)
BLOCK_EDGE = (110, 120, 140)
CELL = (150, 150, 150)
TRUNK = (215, 30, 30)
SINK = (20, 90, 200)
LIMIT_BYTES = 200 * 1024


def geometry(odb, nets, prefix, work):
    inputs = os.path.join(work, "geometry.inputs.tcl")
    records = os.path.join(work, "geometry.records")
    with open(inputs, "w") as handle:
        handle.write(f"set judge(odb) {{{os.path.abspath(odb)}}}\n")
        handle.write("set judge(nets) {" + " ".join("{" + net + "}" for net in nets) + "}\n")
        handle.write(f"set judge(prefix) {{{prefix}}}\n")
        handle.write(f"set judge(records) {{{records}}}\n")
        handle.write("set judge(step) geometry\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                             os.path.join(JUDGE_DIR, "run.tcl")],
                            env=dict(os.environ, JUDGE_INPUTS=inputs), capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(records):
        lines = [line for line in result.stdout.splitlines() if "error" in line.lower()]
        sys.exit(f"png: openroad failed: {lines[0] if lines else result.returncode}")
    with open(records) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[-1] != ["end"]:
        sys.exit("png: geometry records end early")
    return rows[:-1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(rows, width):
    die = next(row for row in rows if row[0] == "die")
    x0, y0, x1, y1 = map(float, die[1:])
    scale = (width - 1) / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    def pixel(x, y):
        return (min(width - 1, max(0, int((x - x0) * scale))),
                min(height - 1, max(0, int((y1 - y) * scale))))

    def rectangle(box, fill, edge=None, grow=0):
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        left, top = max(0, left - grow), max(0, top - grow)
        right, bottom = min(width - 1, right + grow), min(height - 1, bottom + grow)
        image[top:bottom + 1, left:right + 1] = fill
        if edge:
            image[top, left:right + 1] = edge
            image[bottom, left:right + 1] = edge
            image[top:bottom + 1, left] = edge
            image[top:bottom + 1, right] = edge

    def line(start, end, colour):
        (ax, ay), (bx, by) = pixel(*start), pixel(*end)
        steps = max(abs(bx - ax), abs(by - ay), 1)
        for step in range(steps + 1):
            x = ax + (bx - ax) * step // steps
            y = ay + (by - ay) * step // steps
            image[y, x] = colour

    rectangle((x0, y0, x1, y1), BACKGROUND, DIE)
    boxes = {row[2]: list(map(float, row[3:7])) for row in rows if row[0] == "box"}
    for row in rows:
        if row[0] == "box" and row[1] == "block":
            rectangle(boxes[row[2]], BLOCK_FILL, BLOCK_EDGE)
    for row in rows:
        if row[0] == "box" and row[1] == "cell":
            rectangle(boxes[row[2]], CELL)

    nets = {}
    for row in rows:
        if row[0] == "pin":
            nets.setdefault(row[1], []).append((row[2], float(row[3]), float(row[4]), row[5]))
    for pins in nets.values():
        drivers = [pin for pin in pins if pin[0] == "OUTPUT"]
        for driver in drivers:
            for load in pins:
                if load[0] != "OUTPUT":
                    line(driver[1:3], load[1:3], TRUNK)
        for direction, x, y, owner in pins:
            small = owner in boxes and boxes[owner][2] - boxes[owner][0] < 5
            if small:
                rectangle(boxes[owner], TRUNK, grow=1)
            else:
                rectangle((x, y, x, y), TRUNK if direction == "OUTPUT" else SINK, grow=2)
    return image


def main(argv):
    parser = argparse.ArgumentParser(description="Draw the placement with the clock trunk.")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--judge", required=True, help="judge.json of the same run")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args(argv)
    with open(args.judge) as handle:
        result = json.load(handle)
    nets = sorted({name for item in result.get("trunk", []) for name in item.get("net_names", [])})
    if not nets:
        sys.exit(f"png: {args.judge} lists no trunk net")
    prefix = "egeria_" if result["run"]["run"] == "tool" else ""
    with tempfile.TemporaryDirectory() as work:
        rows = geometry(args.odb, nets, prefix, work)
    image = draw(rows, args.width)
    write_png(args.png, image)
    size = os.path.getsize(args.png)
    if size > LIMIT_BYTES:
        sys.exit(f"png: {args.png} is {size} bytes, over {LIMIT_BYTES}")
    print(f"png: wrote {args.png} ({image.shape[1]}x{image.shape[0]}, {size} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

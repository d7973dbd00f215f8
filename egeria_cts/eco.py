# ------------------------------------------------------------------
# eco.py: delta change list against a previous trunk
# ------------------------------------------------------------------

import re

from egeria_cts import emit
from egeria_cts.errors import InputError

BUFFER = re.compile(r"^egeria::buffer\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def read(path):
    """Trunk buffers of a previous full change list, as name -> (master, x, y, orient)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read previous change list {path}: {error.strerror or error}")
    if not any(line.startswith("egeria::begin full") for line in lines):
        raise InputError(f"previous change list {path} is not a full list (egeria::begin full)")
    buffers = {}
    for line in lines:
        match = BUFFER.match(line.strip())
        if match:
            name, master, x, y, orient = match.groups()
            buffers[name.strip("{}")] = (master.strip("{}"), float(x), float(y), orient)
    return buffers


def write_delta(path, problem, netlist, previous):
    """A delta list: keep matching buffers, remove and add the rest, restate every net."""
    current = {name: (placed.master, round(placed.x, 4), round(placed.y, 4), placed.orient)
               for name, placed in netlist.buffers}
    old = {name: (value[0], round(value[1], 4), round(value[2], 4), value[3]) for name, value in previous.items()}
    removals = sorted(name for name in old if current.get(name) != old[name])
    kept = {name for name in old if current.get(name) == old[name]}
    delta = emit.Netlist.__new__(emit.Netlist)
    delta.problem = problem
    delta.buffers = [(name, placed) for name, placed in netlist.buffers if name not in kept]
    delta.nets = netlist.nets
    expect = [(name, old[name][0], emit.number(old[name][1]), emit.number(old[name][2])) for name in sorted(old)]
    return emit.write(path, problem, delta, kind="delta", expect=expect, removals=removals)

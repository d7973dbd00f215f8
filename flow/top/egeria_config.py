# ------------------------------------------------------------------
# egeria_config.py: egeria-cts configuration of one top level
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MASTERS = ("mc_channel", "mc_ecc", "mc_frontend")
KIT_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
CORNERS = (("ss", "slow", "SS"), ("ff", "fast", "FF"))

# Trunk settings, specification section 9.3. flow/top/fit_wire.py wrote
# the wire and via figures from the extracted trunk nets of chip9's
# routed tool run. Per-um figures with the vias folded in, as fitted
# before, planned long straight nets slow and short or bent nets fast.
TRUNK_BUFFERS = ("BUFx12f_ASAP7_75t_R", "BUFx8_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R")
TRUNK_MAX_SLEW = 90
WIRE = {"M5": (19.7, 0.086), "M6": (12.2, 0.105)}
VIA = {"bend": 13.5, "pin": 44.3}
HOLD_MARGIN = 20

# Hold margin on the crossings inside a channel, which are timed flat on
# the partition: the hold margin less its model-against-flat term
# (specification, section 9.2)
CROSSING_MARGIN = 15

# Derate of the bars, specification section 10.1
DERATE = 0.05

# Shares of the window that the planned spread may take in a build and
# in an eco, specification section 9.1
WINDOW_TARGET = 0.80
ECO_TARGET = 0.82

# The schedule raises endpoint TNS. At the tree step the two directions
# of a pair of partitions read up to 35 ps off their routed slack while
# their sum holds (runs/chip9.md, section 12), so the worst single path
# is not one the schedule can aim at. The flat timing previews the
# flow's setup repair in the functional mode (specification, section
# 6.6.1).
SCHEDULE_OBJECTIVE = "tns"
REPAIR_MODE = "func"

# The schedule plans on the flat boundary timing, so that the partition
# models' error leaves it and the port paths bind (specification,
# section 6.5.1)
SCHEDULE_TIMING = "flat"

# The boundary paths are timed flat through the partitions' own netlists
# and SPEF, which instantiate the SRAM macros of the partition flow
FLAT = True


def fail(message):
    sys.exit(f"egeria_config.py: {message}")


def lag_window(size):
    path = os.path.join(REPO, "flow/partition/masters.mk")
    with open(path) as stream:
        match = re.search(rf"^LAG_WINDOW_{re.escape(size)}\s*=\s*(.*)$", stream.read(), re.M)
    if not match:
        fail(f"{path} has no LAG_WINDOW_{size}")
    values = match.group(1).split()
    if len(values) != 4 or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in values):
        fail(f"LAG_WINDOW_{size} is not four numbers: {match.group(1)}")
    return values


def sram_libs():
    """Liberty of the SRAM macros that the partition flow builds with."""
    path = os.path.join(REPO, "flow/partition/config.mk")
    with open(path) as stream:
        match = re.search(r"^SRAM_NAMES\s*=\s*(.*)$", stream.read(), re.M)
    if not match or not match.group(1).split():
        fail(f"{path} has no SRAM_NAMES")
    return [f"$FLOW_HOME/platforms/asap7/lib/NLDM/{name}.lib" for name in match.group(1).split()]


def platform_line(command, flow_home=None):
    """Resistance and, when given, capacitance of one line of the platform's setRC.tcl.

    command is the start of the line, for example "set_wire_rc -signal" or
    "set_layer_rc -layer M5". The values are returned as written, resistance
    in kohm (per um for a wire, per cut for a via) and capacitance in fF/um
    or None.
    """
    flow_home = flow_home or os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the platform's wire values cannot be read")
    path = os.path.join(flow_home, "platforms/asap7/setRC.tcl")
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror or error}")
    number = r"(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
    words = r"\s+".join(re.escape(word) for word in command.split())
    match = re.search(rf"^\s*{words}\s+-resistance\s+{number}(?:\s+-capacitance\s+{number})?\s*$", text, re.M)
    if not match:
        fail(f"{path} has no line {command} -resistance R")
    return float(match.group(1)), None if match.group(2) is None else float(match.group(2))


def platform_rc(command, flow_home=None):
    """Resistance (ohm/um) and capacitance (fF/um) of one wire line of the platform's setRC.tcl."""
    resistance, capacitance = platform_line(command, flow_home)
    if capacitance is None:
        fail(f"the platform's line {command} gives no capacitance")
    return 1000 * resistance, capacitance


def platform_via(cut, flow_home=None):
    """Resistance (ohm) of one cut of a via layer in the platform's setRC.tcl."""
    return 1000 * platform_line(f"set_layer_rc -via {cut}", flow_home)[0]


def crossing_views(folder, master):
    """Insertion files of a master per corner when they carry crossings, else None."""
    files, found = {}, {}
    for name, role, _ in CORNERS:
        path = os.path.join(folder, f"{master}_{role}.insertion.json")
        files[name] = path
        found[name] = False
        if os.path.isfile(path):
            try:
                with open(path) as stream:
                    found[name] = "crossings" in json.load(stream)
            except (OSError, ValueError) as error:
                fail(f"cannot read {path}: {error}")
    if not any(found.values()):
        return None
    if not all(found.values()):
        fail(f"{master}: only some corners' insertion files carry crossings ({', '.join(sorted(files.values()))})")
    return files


def kit_lib(group, date, tag):
    suffix = "" if group == "SEQ" else ".gz"
    return f"$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_RVT_{tag}_nldm_{date}.lib{suffix}"


def quoted(items):
    return ", ".join(f'"{item}"' for item in items)


def main(argv):
    parser = argparse.ArgumentParser(description="write the egeria-cts configuration of a top level")
    parser.add_argument("--size", required=True, choices=("mini", "full"))
    parser.add_argument("--odb", required=True, help="placed top-level database")
    parser.add_argument("--views", required=True, help="partition views of this size")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    for path in (args.odb, args.views):
        if not os.path.exists(path):
            fail(f"missing {path}")
    for master in MASTERS:
        for name in (f"{master}.lef", f"{master}_slow.lib", f"{master}_fast.lib", f"{master}.v",
                     f"{master}_slow.spef", f"{master}_fast.spef"):
            if not os.path.isfile(os.path.join(args.views, master, name)):
                fail(f"missing view {os.path.join(args.views, master, name)}")
    slow_min, slow_max, fast_min, fast_max = lag_window(args.size)
    signal_r, signal_c = platform_rc("set_wire_rc -signal")

    lines = [f"# egeria-cts configuration, {args.size} size, written by flow/top/egeria_config.py", "",
             "[design]",
             f'odb  = "{os.path.abspath(args.odb)}"',
             'lefs = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",',
             '        "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]',
             f'sdc  = {{ func = "{REPO}/flow/top/func.sdc", bypass = "{REPO}/flow/top/bypass.sdc" }}']

    for name, role, tag in CORNERS:
        libs = [kit_lib(group, date, tag) for group, date in KIT_GROUPS] + sram_libs()
        lines += ["", "[[corner]]", f'name = "{name}"', f'role = "{role}"', f"libs = [{quoted(libs)}]"]

    views = os.path.abspath(args.views)
    for master in MASTERS:
        folder = os.path.join(views, master)
        lines += ["", "[[partition]]", f'master = "{master}"', f'lef    = "{folder}/{master}.lef"',
                  f'lib    = {{ ss = "{folder}/{master}_slow.lib", ff = "{folder}/{master}_fast.lib" }}',
                  f'spef   = {{ ss = "{folder}/{master}_slow.spef", ff = "{folder}/{master}_fast.spef" }}',
                  f'netlist = "{folder}/{master}.v"']
        crossings = crossing_views(folder, master)
        if crossings:
            lines.append(f'crossings = {{ ss = "{crossings["ss"]}", ff = "{crossings["ff"]}" }}')

    lines += ["", "[[clock]]", 'name       = "clk_div"',
              f"lag_window = {{ ss = [{slow_min}, {slow_max}], ff = [{fast_min}, {fast_max}] }}",
              "", "[trunk]", f"buffers  = [{quoted(TRUNK_BUFFERS)}]", f"max_slew = {TRUNK_MAX_SLEW}",
              'layers   = [["M6", "M5"]]', 'prefix   = "egeria_"', "", "[wire]"]
    lines += [f"{layer} = {{ r = {r}, c = {c} }}" for layer, (r, c) in WIRE.items()]
    lines += ["", "[via]", f"bend = {VIA['bend']}", f"pin  = {VIA['pin']}"]
    lines += ["", "[schedule]", f"hold_margin     = {HOLD_MARGIN}", f"crossing_margin = {CROSSING_MARGIN}",
              f'objective       = "{SCHEDULE_OBJECTIVE}"', f'timing          = "{SCHEDULE_TIMING}"',
              "", "[window]", f"target = {WINDOW_TARGET}", f"eco_target = {ECO_TARGET}",
              "", "[timing]", f"derate      = {DERATE}",
              f"signal_wire = {{ r = {signal_r:.6g}, c = {signal_c:.6g} }}",
              f"flat        = {'true' if FLAT else 'false'}", f'repair      = "{REPAIR_MODE}"', ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1:])

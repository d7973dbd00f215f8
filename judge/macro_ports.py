#!/usr/bin/env python3
# ------------------------------------------------------------------
# macro_ports.py: a partition's LEF pins against its RTL's ports,
# elaborated with the parameters it was hardened with
# ------------------------------------------------------------------
"""Compare a hardened partition's LEF signal pins with its RTL's ports.

signoff's macros check elaborates a partition's RTL with its default
parameters, so it cannot judge a master hardened with other ones (the
front end with a fifth channel port, and every mini master). This
script elaborates the RTL with Yosys (read_slang) under the hardening
parameters, given in the flow's VERILOG_TOP_PARAMS form ("NCH 5 ..."),
and compares every port bit and its direction with the LEF's pins.

Exit 0 when they agree, 1 when they differ (each difference is listed),
and 2 when the comparison cannot run: a missing file or tool, a LEF
without signal pins, an unread LEF line inside a pin, or an
elaboration that fails or lacks the top module.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


class CannotRun(Exception):
    pass


def lef_pins(path, macro):
    """{bit: direction} of the macro's signal pins in the LEF."""
    if not path.is_file():
        raise CannotRun(f"no LEF at {path}")
    text = re.sub(r"#.*", "", path.read_text())
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if body is None:
        raise CannotRun(f"{path} has no MACRO {macro}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            continue
        way = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        if way is None:
            raise CannotRun(f"pin {name} of {path} has no DIRECTION")
        pins[name.replace("\\", "")] = way.group(1).lower()
    if not pins:
        raise CannotRun(f"{path} gives {macro} no signal pin")
    return pins


def overrides(params):
    """['-G', 'NAME=VALUE', ...] from the flow's "NAME VALUE ..." string."""
    words = params.split()
    if len(words) % 2:
        raise CannotRun(f"parameters {params!r} are not NAME VALUE pairs")
    flags = []
    for name, value in zip(words[0::2], words[1::2]):
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise CannotRun(f"parameter name {name!r} is not an identifier")
        flags += ["-G", f"{name}={value}"]
    return flags


def model_pins(files, top, params, work, libs=()):
    """{bit: direction} of the top module's ports, elaborated by Yosys.

    libs are Liberty files whose cells the RTL instantiates (a clock
    buffer, the SRAM macros), read as black boxes."""
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CannotRun("yosys is not on the path")
    for file in [*files, *libs]:
        if not file.is_file():
            raise CannotRun(f"no file {file}")
    tree = work / "ports.json"
    script = work / "elaborate.ys"
    words = ["read_slang", "-D", "SYNTHESIS", "--compat=vcs", "--ignore-assertions", *overrides(params),
             "--top", top, *map(str, files)]
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    script.write_text("\n".join([*lines, " ".join(words), f"hierarchy -top {top}", f"write_json {tree}"]) + "\n")
    run = subprocess.run([yosys, "-s", str(script)], capture_output=True, text=True)
    if run.returncode != 0 or not tree.is_file():
        said = [line.strip() for line in (run.stdout + run.stderr).splitlines() if line.strip()]
        errors = [line for line in said if re.search(r"\berror:", line, re.I) and "see full log" not in line]
        raise CannotRun(f"yosys could not elaborate {top} ({'; '.join((errors or said)[-3:])})")
    modules = json.loads(tree.read_text())["modules"]
    module = modules.get(top)
    if module is None:
        raise CannotRun(f"the elaborated design has no module {top} (it has {', '.join(sorted(modules))})")
    pins = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        way = port["direction"]
        if width == 1:
            # A one-bit bus may be written as a scalar in the LEF.
            pins[name] = way
        else:
            for index in range(width):
                pins[f"{name}[{offset + index}]"] = way
    if not pins:
        raise CannotRun(f"{top} has no port")
    return pins


def differences(lef, model):
    """Each pin on one side only, or with two directions."""
    found = []
    # A LEF pin x[k] stands for the model's one-bit port x when no other
    # bit of x is in the LEF.
    buses = {}
    for name in lef:
        buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    plain = {}
    for name, way in lef.items():
        base = re.sub(r"\[\d+\]$", "", name)
        plain[base if base != name and base in model and len(buses[base]) == 1 else name] = way
    for name in sorted(set(model) - set(plain)):
        found.append(f"the LEF lacks {name} ({model[name]})")
    for name in sorted(set(plain) - set(model)):
        found.append(f"the model lacks {name} ({plain[name]})")
    for name in sorted(set(model) & set(plain)):
        if plain[name] != model[name] and plain[name] != "inout":
            found.append(f"{name} is {plain[name]} in the LEF and {model[name]} in the model")
    return found


def make_value(path, name):
    """The value of NAME in a make file, continuation lines joined."""
    if not path.is_file():
        raise CannotRun(f"no make file {path}")
    text = path.read_text().replace("\\\n", " ")
    found = re.search(rf"^{re.escape(name)}\s*[:?]?=(.*)$", text, re.M)
    if found is None:
        raise CannotRun(f"{path} does not set {name}")
    return " ".join(found.group(1).split())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--top", required=True, help="the master's name, both its module and its LEF macro")
    parser.add_argument("--params", help='hardening parameters, "NAME VALUE ..." as VERILOG_TOP_PARAMS')
    parser.add_argument("--masters-mk", type=Path, help="read the parameters from PARAMS_SIZE_TOP of this file")
    parser.add_argument("--size", help="the size whose parameters --masters-mk gives")
    parser.add_argument("--rtl", required=True, nargs="+", type=Path, help="the RTL files, package first")
    parser.add_argument("--lib", nargs="*", default=[], type=Path, help="Liberty of the cells the RTL instantiates")
    parser.add_argument("--out", type=Path, help="write the verdict and differences here too")
    args = parser.parse_args()
    try:
        if args.params is None:
            if args.masters_mk is None or args.size is None:
                raise CannotRun("give --params, or --masters-mk with --size")
            args.params = make_value(args.masters_mk, f"PARAMS_{args.size}_{args.top}")
    except CannotRun as error:
        print(f"macro ports: cannot run: {error}")
        return 2
    lines = [f"macro ports: {args.top} from {args.lef} against its RTL with parameters "
             f"{args.params.strip() or '(defaults)'}"]
    try:
        with tempfile.TemporaryDirectory() as work:
            lef = lef_pins(args.lef, args.top)
            model = model_pins(args.rtl, args.top, args.params, Path(work), args.lib)
        found = differences(lef, model)
        if found:
            lines += [f"  {line}" for line in found]
            lines.append(f"macro ports: {len(found)} differences ({len(lef)} LEF pins, {len(model)} port bits)")
            status = 1
        else:
            lines.append(f"macro ports: agree ({len(lef)} pins)")
            status = 0
    except CannotRun as error:
        lines.append(f"macro ports: cannot run: {error}")
        status = 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())

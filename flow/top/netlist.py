#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist.py: structural Verilog of the chip from Yosys JSON
# ------------------------------------------------------------------
"""Usage: netlist.py JSON TOP OUT

Writes module TOP of the Yosys JSON as plain structural Verilog.  The
partition instances lose their parameters, which the OpenROAD Verilog
reader does not accept on a Liberty cell, and the name of any generate
scope around them.
"""

import json
import re
import sys

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def name_of(text):
    return text if IDENTIFIER.match(text) else f"\\{text} "


def instance_names(cells):
    """Instance names without their generate scope.

    chip11's fifth pair is g_ch4.u_ch4 and g_ch4.u_ecc4 in the RTL, and
    the arrangement, the SDCs and the judge know it as u_ch4 and u_ecc4.
    """
    names = {}
    for instance in cells:
        short = instance.rsplit(".", 1)[-1]
        if short in names.values():
            raise ValueError(f"instance {instance} and another both become {short}")
        names[instance] = short
    return names


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, top, target = argv
    modules = json.load(open(source))["modules"]
    if top not in modules:
        print(f"netlist.py: {source} holds no module {top}", file=sys.stderr)
        return 1
    module = modules[top]
    ports = module["ports"]

    # One name for every bit: ports first, then visible nets
    nets = {}
    for name, entry in ports.items():
        nets[name] = {"bits": entry["bits"], "offset": entry.get("offset", 0), "port": True}
    for name in sorted(module["netnames"], key=lambda item: (len(item), item)):
        entry = module["netnames"][name]
        if name not in nets and not entry.get("hide_name", 0):
            nets[name] = {"bits": entry["bits"], "offset": entry.get("offset", 0), "port": False}
    bit_names = {}
    for name, entry in nets.items():
        wide = len(entry["bits"]) > 1 or entry["offset"] != 0
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and bit not in bit_names:
                bit_names[bit] = f"{name_of(name)}[{entry['offset'] + index}]" if wide else name_of(name)
    used = set()

    def expression(bits):
        parts = []
        for bit in reversed(bits):
            if isinstance(bit, int):
                if bit not in bit_names:
                    raise ValueError(f"bit {bit} has no visible net name")
                used.add(bit_names[bit].split("[")[0])
                parts.append(bit_names[bit])
            elif bit in ("0", "1"):
                parts.append(f"1'b{bit}")
            else:
                raise ValueError(f"undriven or unknown bit '{bit}'")
        return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"

    body = []
    names = instance_names(module["cells"])
    for instance in sorted(module["cells"], key=lambda item: names[item]):
        cell = module["cells"][instance]
        pins = [f"    .{port}({expression(bits)})" for port, bits in sorted(cell["connections"].items())]
        body.append(f"  {name_of(cell['type'])} {name_of(names[instance])} (\n" + ",\n".join(pins) + "\n  );")

    lines = [f"// Written by flow/top/netlist.py from {source.split('/')[-1]}. Do not edit.",
             f"module {name_of(top)} (" + ", ".join(name_of(name) for name in ports) + ");"]
    for name, entry in ports.items():
        width = len(entry["bits"])
        offset = entry.get("offset", 0)
        bus = f" [{offset + width - 1}:{offset}]" if width > 1 else ""
        lines.append(f"  {entry['direction']}{bus} {name_of(name)};")
    for name, entry in nets.items():
        if entry["port"] or name_of(name) not in used:
            continue
        width = len(entry["bits"])
        bus = f" [{entry['offset'] + width - 1}:{entry['offset']}]" if width > 1 or entry["offset"] else ""
        lines.append(f"  wire{bus} {name_of(name)};")

    # Nets that join two ports directly have no cell to carry them
    for name, entry in ports.items():
        if entry["direction"] != "output":
            continue
        for index, bit in enumerate(entry["bits"]):
            owner = bit_names.get(bit) if isinstance(bit, int) else None
            here = f"{name_of(name)}[{entry.get('offset', 0) + index}]" if len(entry["bits"]) > 1 else name_of(name)
            if owner is None:
                lines.append(f"  assign {here} = 1'b{bit};")
            elif owner != here:
                lines.append(f"  assign {here} = {owner};")
    lines += body + ["endmodule", ""]

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"netlist.py: {target}: {len(module['cells'])} instances, {len(ports)} ports")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except ValueError as error:
        print(f"netlist.py: {error}", file=sys.stderr)
        sys.exit(1)

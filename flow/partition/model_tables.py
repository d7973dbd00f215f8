#!/usr/bin/env python3
# ------------------------------------------------------------------
# model_tables.py: merge per-slew timing models into slew tables
# ------------------------------------------------------------------
"""Usage: model_tables.py MODEL_STEM CHECKS_STEM OUT.lib SLEW... -- DATA_SLEW...

Reads MODEL_STEM_SLEW.lib for every clock slew, each written by
write_timing_model with the partition's clock pins at that slew, and
CHECKS_STEM_SLEW.txt, the setup and hold margins timed with the derate
at the same clock slew and at every data slew. Joins the margins into
CHECKS_STEM.txt in clock slew order. Writes one model in which every
clocked output arc is a table over the clock pin slew and the output
load, and every setup and hold arc a table over the clock pin slew and
the data pin slew that holds the derated margin.
"""

import re
import sys

CHECK_TEMPLATE = "check_clock_slews"
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CHECK_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
CLOCKED_TYPES = ("rising_edge", "falling_edge")
SLEW_VARIANT_TYPES = ("min_clock_tree_path", "max_clock_tree_path")

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
KIND = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^(\s*)(\w+)\((\w+)\)\s*\{\s*$")
TEMPLATE = re.compile(r"^(\s*)lu_table_template\((\w+)\)\s*\{\s*$")
INDEX = re.compile(r'^(\s*)index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')


def numbers(values, scale):
    return ", ".join(f"{value / scale:.4f}" for value in values)


def join_checks(stem, slew_names):
    """Text of the corner's checks file: the common header, then every slew's margins."""
    header = None
    lines = []
    for slew in slew_names:
        path = f"{stem}_{slew}.txt"
        with open(path) as handle:
            head, *body = handle.read().splitlines() or [""]
        if not head.startswith("#"):
            raise ValueError(f"{path} has no header line")
        if header not in (None, head):
            raise ValueError(f"{path}: header differs from the {slew_names[0]} ps file's")
        header = head
        lines += [line for line in body if line]
    return header + "\n" + "\n".join(lines) + "\n"


def read_checks(path, slews, data_slews):
    """{(pin, clock pin, check, clock edge, data edge): {(clock slew, data slew): margin ps}}"""
    margins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 8:
                raise ValueError(f"{path} line {number}: {len(words)} fields, expected 8")
            slew, data_slew, pin, clock, check, clock_edge, data_edge, margin = words
            if check not in ("setup", "hold") or clock_edge not in ("^", "v") \
                    or data_edge not in ("rise", "fall"):
                raise ValueError(f"{path} line {number}: unreadable check {line.strip()}")
            key = (pin, clock, check, "rising" if clock_edge == "^" else "falling", data_edge)
            margins.setdefault(key, {})[(float(slew), float(data_slew))] = float(margin)
    for key, by_slew in margins.items():
        missing = [point for point in ((slew, data) for slew in slews for data in data_slews)
                   if point not in by_slew]
        if missing:
            raise ValueError(f"{path}: {' '.join(key)} has no margin at clock and data slews {missing} ps")
    return margins


def merge(texts, slews, data_slews, margins):
    base = texts[0].splitlines()
    models = [text.splitlines() for text in texts]
    if any(len(lines) != len(base) for lines in models):
        raise ValueError("models at different slews differ in length")

    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', texts[0])
    if not unit or unit.group(1) not in TIME_UNITS:
        raise ValueError("model has no time_unit that this script knows")
    scale = TIME_UNITS[unit.group(1)]
    slew_index = f'index_1("{numbers(slews, scale)}");'
    data_index = f'index_2("{numbers(data_slews, scale)}");'

    # Templates
    out = []
    loads = {}
    check_template_done = False
    pin = related = kind = None
    table = None
    used = set()
    index = 0
    while index < len(base):
        line = base[index]
        others = [lines[index] for lines in models]

        template = TEMPLATE.match(line)
        if template:
            if not check_template_done:
                out += [f"{template.group(1)}lu_table_template({CHECK_TEMPLATE}) {{",
                        f"{template.group(1)}  variable_1 : related_pin_transition;",
                        f"{template.group(1)}  variable_2 : constrained_pin_transition;",
                        f"{template.group(1)}  {slew_index}",
                        f"{template.group(1)}  {data_index}",
                        f"{template.group(1)}}}"]
                check_template_done = True
            end = base.index(f"{template.group(1)}}}", index)
            block = base[index:end + 1]
            if any(lines[index:end + 1] != block for lines in models):
                raise ValueError(f"template {template.group(2)} differs between slews")
            load = next((INDEX.match(item).group(2) for item in block if INDEX.match(item)), None)
            if "total_output_net_capacitance" not in " ".join(block) or load is None:
                raise ValueError(f"template {template.group(2)} has no load index")
            loads[template.group(2)] = load
            indent = template.group(1)
            out += block
            out += [f"{indent}lu_table_template({template.group(2)}_slews) {{",
                    f"{indent}  variable_1 : input_net_transition;",
                    f"{indent}  variable_2 : total_output_net_capacitance;",
                    f"{indent}  {slew_index}",
                    f'{indent}  index_2("{load}");',
                    f"{indent}}}"]
            index = end + 1
            continue

        found = PIN.match(line)
        if found:
            pin, related, kind = found.group(1), None, None
        found = RELATED.match(line)
        if found:
            related = found.group(1)
        found = KIND.match(line)
        if found:
            kind = found.group(1)

        found = TABLE.match(line)
        if found and found.group(2) not in ("timing", "pin", "bus", "cell", "type"):
            indent, name, template_name = found.groups()
            table = (name, template_name)
            if kind in CHECK_TYPES:
                out += [f"{indent}{name}({CHECK_TEMPLATE}) {{", f"{indent}  {slew_index}",
                        f"{indent}  {data_index}"]
                index += 1
                continue
            if kind in CLOCKED_TYPES:
                if template_name not in loads:
                    raise ValueError(f"{pin}: {name} uses template {template_name} without a load index")
                out.append(f"{indent}{name}({template_name}_slews) {{")
                index += 1
                continue

        if table and INDEX.match(line):
            indent = INDEX.match(line).group(1)
            if kind in CHECK_TYPES:
                index += 1
                continue
            if kind in CLOCKED_TYPES:
                out += [f"{indent}{slew_index}", f'{indent}index_2("{INDEX.match(line).group(2)}");']
                index += 1
                continue

        if table and VALUES.match(line):
            indent = VALUES.match(line).group(1)
            name = table[0]
            if kind in CHECK_TYPES:
                check = kind.split("_")[0]
                edge = kind.split("_")[1]
                data_edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(name)
                key = (pin, related, check, edge, data_edge)
                if data_edge is None or key not in margins:
                    raise ValueError(f"{pin}: no derated margin for {kind} {name} from {related}")
                used.add(key)
                rows = ", ".join(f'"{numbers([margins[key][(slew, data)] for data in data_slews], scale)}"'
                                 for slew in slews)
                out.append(f"{indent}values({rows});")
            elif kind in CLOCKED_TYPES:
                rows = ", ".join(f'"{VALUES.match(item).group(2)}"' for item in others)
                out.append(f"{indent}values({rows});")
            elif kind in SLEW_VARIANT_TYPES or all(item == line for item in others):
                out.append(line)
            else:
                raise ValueError(f"{pin}: {kind} arc from {related} changes with clock slew")
            index += 1
            continue

        if line.strip() == "}" and table:
            table = None
        if not VALUES.match(line) and any(item != line for item in others[1:]):
            if not line.startswith("library"):
                raise ValueError(f"models differ outside their tables: {line.strip()}")
        out.append(line)
        index += 1

    unused = sorted(set(margins) - used)
    if unused:
        raise ValueError(f"{len(unused)} derated margins have no arc in the model, "
                         f"first {' '.join(unused[0])}")
    return "\n".join(out) + "\n"


def main(argv):
    if "--" not in argv or len(argv) < 6:
        sys.exit(__doc__)
    split = argv.index("--")
    stem, checks_stem, output = argv[:3]
    slew_names = argv[3:split]
    slews = [float(slew) for slew in slew_names]
    data_slews = [float(slew) for slew in argv[split + 1:]]
    if not slews or not data_slews:
        sys.exit(__doc__)
    checks = f"{checks_stem}.txt"
    try:
        texts = []
        for slew in slew_names:
            with open(f"{stem}_{slew}.lib") as handle:
                texts.append(handle.read())
        with open(checks, "w") as handle:
            handle.write(join_checks(checks_stem, slew_names))
        text = merge(texts, slews, data_slews, read_checks(checks, slews, data_slews))
    except (OSError, ValueError) as error:
        sys.exit(f"model_tables.py: {stem}: {error}")
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])

#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_tree_path.py: insertion tables and divided clock arcs for models
# ------------------------------------------------------------------
"""Usage: clock_tree_path.py MODEL.lib INSERTION.json OUT.lib

Replaces the min_clock_tree_path and max_clock_tree_path groups that
write_timing_model puts on each clock pin (earliest and latest sink at
zero slew) with tables over input_net_transition that both carry the
mean latency of the registers and SRAM clock pins. An output that
carries a generated clock gets a rising_edge arc from its master clock
pin, which write_timing_model leaves out.
"""

import json
import re
import sys

TEMPLATE = "clock_tree_path_slews"
GENERATED_TEMPLATE = "generated_clock_slews_loads"
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}


def block_end(text, open_brace):
    """Index just past the brace that closes the one at open_brace."""
    depth = 0
    index = open_brace
    while index < len(text):
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"unbalanced braces from offset {open_brace}")


def numbers(values, scale):
    return ", ".join(f"{value / scale:.4f}" for value in values)


def timing_group(kind, slews, rise, fall, scale):
    lines = ["      timing() {",
             "        timing_sense : positive_unate;",
             f"        timing_type : {kind};"]
    for table, values in (("cell_rise", rise), ("cell_fall", fall)):
        lines += [f"        {table}({TEMPLATE}) {{",
                  f'          index_1("{numbers(slews, scale)}");',
                  f'          values("{numbers(values, scale)}");',
                  "        }"]
    lines.append("      }")
    return "\n".join(lines) + "\n"


def generated_group(related_pin, figures, scale):
    lines = ["      timing() {",
             f'        related_pin : "{related_pin}";',
             "        timing_type : rising_edge;"]
    for table, key in (("cell_rise", "rise_ps"), ("cell_fall", "fall_ps"),
                       ("rise_transition", "rise_transition_ps"),
                       ("fall_transition", "fall_transition_ps")):
        rows = ", ".join(f'"{numbers(row, scale)}"' for row in figures[key])
        lines += [f"        {table}({GENERATED_TEMPLATE}) {{",
                  f"          values({rows});",
                  "        }"]
    lines.append("      }")
    return "\n".join(lines) + "\n"


def pin_block(text, pin):
    found = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not found:
        raise ValueError(f"pin {pin} is not in the model")
    start = found.end() - 1
    return start, block_end(text, start)


def rewrite(text, insertion):
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) not in TIME_UNITS:
        raise ValueError("model has no time_unit that this script knows")
    scale = TIME_UNITS[unit.group(1)]
    slews = insertion["slews_ps"]
    if not insertion["pins"]:
        raise ValueError("insertion data lists no clock pin")

    first_template = text.find("lu_table_template(")
    if first_template < 0:
        raise ValueError("model has no lu_table_template to place the slew table beside")
    template = (f"lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : input_net_transition;\n"
                f'    index_1("{numbers(slews, scale)}");\n'
                f"  }}\n  ")
    generated = insertion.get("generated", {})
    if generated:
        load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        if not load or load.group(1).lower() not in LOAD_UNITS:
            raise ValueError("model has no capacitive_load_unit that this script knows")
        load_scale = LOAD_UNITS[load.group(1).lower()]
        loads = next(iter(generated.values()))["loads_ff"]
        if any(figures["loads_ff"] != loads for figures in generated.values()):
            raise ValueError("generated clock outputs differ in their load index")
        template += (f"lu_table_template({GENERATED_TEMPLATE}) {{\n"
                     f"    variable_1 : input_net_transition;\n"
                     f"    variable_2 : total_output_net_capacitance;\n"
                     f'    index_1("{numbers(slews, scale)}");\n'
                     f'    index_2("{numbers(loads, load_scale)}");\n'
                     f"  }}\n  ")
    text = text[:first_template] + template + text[first_template:]

    for pin, figures in generated.items():
        for key in ("rise_ps", "fall_ps", "rise_transition_ps", "fall_transition_ps"):
            if len(figures[key]) != len(slews) or any(len(row) != len(figures["loads_ff"])
                                                        for row in figures[key]):
                raise ValueError(f"{pin}: {key} is not {len(slews)} by {len(figures['loads_ff'])}")
        start, end = pin_block(text, pin)
        body = text[start:end]
        if "timing()" in body.replace(" ", ""):
            raise ValueError(f"generated clock output {pin} already has an arc")
        closing = body.rstrip().rfind("}")
        body = body[:closing].rstrip(" ") + generated_group(figures["related_pin"], figures, scale) + "    }"
        text = text[:start] + body + text[end:]

    for pin, figures in insertion["pins"].items():
        start, end = pin_block(text, pin)
        body = text[start:end]

        kept = []
        cursor = 0
        for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            if group.start() < cursor:
                continue
            group_end = block_end(body, group.end() - 1)
            if not re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path",
                             body[group.start():group_end]):
                continue
            kept.append(body[cursor:group.start()].rstrip(" "))
            cursor = group_end + (1 if body[group_end:group_end + 1] == "\n" else 0)
        kept.append(body[cursor:])
        body = "".join(kept)

        for field in ("rise_mean_ps", "fall_mean_ps"):
            if len(figures[field]) != len(slews):
                raise ValueError(f"{pin}: {field} has {len(figures[field])} values "
                                 f"for {len(slews)} slews")
        groups = "".join(timing_group(kind, slews, figures["rise_mean_ps"],
                                      figures["fall_mean_ps"], scale)
                         for kind in ("min_clock_tree_path", "max_clock_tree_path"))
        closing = body.rstrip().rfind("}")
        body = body[:closing].rstrip(" ") + groups + "    }"
        text = text[:start] + body + text[end:]
    return text


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    model, insertion_path, output = argv
    with open(model) as handle:
        text = handle.read()
    with open(insertion_path) as handle:
        insertion = json.load(handle)
    try:
        text = rewrite(text, insertion)
    except (ValueError, KeyError) as error:
        sys.exit(f"clock_tree_path.py: {model}: {error}")
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])

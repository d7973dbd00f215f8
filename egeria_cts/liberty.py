# ------------------------------------------------------------------
# liberty.py: small Liberty reader for cell tables
# ------------------------------------------------------------------

import gzip
import re

from egeria_cts.errors import InputError

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        for group in self.groups:
            if group.kind == kind and (name is None or (group.args and group.args[0] == name)):
                yield group

    def first(self, kind, name=None):
        return next(self.find(kind, name), None)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read Liberty file {path}: {error.strerror or error}")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def parse(text, path="<liberty>"):
    stream = list(tokens(text))
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                raise InputError(f"unbalanced braces in Liberty file {path}")
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            value = stream[position + 2]
            stack[-1].attributes[name] = value
            position += 3
            continue
        if following == "(":
            end = stream.index(")", position + 2)
            args = [item for item in stream[position + 2:end] if item != ","]
            position = end + 1
            if position < len(stream) and stream[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise InputError(f"unexpected token '{token}' in Liberty file {path}")
    return root


def numbers(args):
    values = []
    for item in args if isinstance(args, list) else [args]:
        values.extend(float(part) for part in item.replace(",", " ").split())
    return values


def table(group):
    """A table group as {"slew", "load", "value"} or {"slew", "value"} for one index."""
    index_1 = numbers(group.attributes.get("index_1", []))
    index_2 = numbers(group.attributes.get("index_2", []))
    rows = [numbers(row) for row in group.attributes.get("values", [])]
    if index_2:
        return {"slew": index_1, "load": index_2, "value": rows}
    flat = [value for row in rows for value in row]
    return {"slew": index_1, "value": flat}


def library(path):
    lib = parse(read_text(path), path).first("library")
    if lib is None:
        raise InputError(f"no library group in Liberty file {path}")
    return lib


def buffer_tables(lib, master):
    """Input pin, output pin, input cap, limits and rising tables of one buffer."""
    cell = lib.first("cell", master)
    if cell is None:
        raise InputError(f"cell {master} not found in Liberty library {lib.args[0]}")
    inputs = [pin for pin in cell.find("pin") if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in cell.find("pin") if pin.attributes.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise InputError(f"cell {master} is not a single-input buffer")
    pin_in, pin_out = inputs[0], outputs[0]
    arc = next((t for t in pin_out.find("timing")
                if t.attributes.get("related_pin") == pin_in.args[0]), None)
    if arc is None or arc.first("cell_rise") is None or arc.first("rise_transition") is None:
        raise InputError(f"cell {master} has no rising delay and transition tables")
    default_slew = float(lib.attributes.get("default_max_transition", 320))
    return {
        "area": float(cell.attributes.get("area", 0.0)),
        "input_pin": pin_in.args[0],
        "output_pin": pin_out.args[0],
        "cap": float(pin_in.attributes.get("rise_capacitance", pin_in.attributes.get("capacitance", 0.0))),
        "max_cap": float(pin_out.attributes.get("max_capacitance", 0.0)),
        "max_slew": float(pin_in.attributes.get("max_transition", default_slew)),
        "delay": table(arc.first("cell_rise")),
        "slew": table(arc.first("rise_transition")),
    }


def arc_tables(lib, master, related, output):
    """Rising delay and transition tables of one arc of a cell."""
    cell = lib.first("cell", master)
    if cell is None:
        raise InputError(f"cell {master} not found in Liberty library {lib.args[0]}")
    pin_out = cell.first("pin", output)
    arc = next((t for t in pin_out.find("timing") if t.attributes.get("related_pin") == related), None)
    if arc is None:
        raise InputError(f"cell {master} has no arc {related} to {output}")
    return {"delay": table(arc.first("cell_rise")), "slew": table(arc.first("rise_transition"))}

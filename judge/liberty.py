# ------------------------------------------------------------------
# liberty.py: clock-tree-path tables of a partition model
# ------------------------------------------------------------------

import gzip
import re

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0, "1us": 1e6}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Table:
    """A one-dimensional table over input slew, in ps."""

    def __init__(self, index, values):
        self.index = index
        self.values = values

    def at(self, slew):
        if len(self.index) == 1:
            return self.values[0]
        for lower in range(len(self.index) - 1):
            if slew <= self.index[lower + 1] or lower == len(self.index) - 2:
                break
        x0, x1 = self.index[lower], self.index[lower + 1]
        y0, y1 = self.values[lower], self.values[lower + 1]
        return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)

    def covers(self, slew):
        return self.index[0] <= slew <= self.index[-1]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text, path="liberty"):
    words = tokens(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced closing brace")
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        if position + 1 >= len(words):
            raise LibertyError(f"{path}: truncated at '{word}'")
        following = words[position + 1]
        if following == ":":
            if position + 2 >= len(words):
                raise LibertyError(f"{path}: attribute {word} has no value")
            stack[-1].attributes[word] = words[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            close = words.index(")", position + 2)
            args = [item.strip('"') for item in words[position + 2:close] if item != ","]
            position = close + 1
            if position < len(words) and words[position] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(word, []).append(args)
            continue
        raise LibertyError(f"{path}: cannot parse near '{word} {following}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} group(s) left open")
    return root


def numbers(args, path, what):
    joined = " ".join(args).replace(",", " ")
    try:
        return [float(item) for item in joined.split()]
    except ValueError:
        raise LibertyError(f"{path}: {what} holds a non-number: {joined[:60]}")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return parse(handle.read(), path)
    except OSError as error:
        raise LibertyError(f"{path}: {error}")


def library(root, path):
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def time_scale(lib, path):
    unit = lib.attributes.get("time_unit", "").replace(" ", "")
    if unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time_unit '{unit}' is missing or unknown")
    return TIME_UNITS[unit]


def clock_tree_tables(path, cell_name):
    """{pin: {"min": Table, "max": Table}} for every pin with both groups."""
    lib = library(read(path), path)
    scale = time_scale(lib, path)
    templates = {group.args[0]: group for group in lib.find("lu_table_template") if group.args}
    cells = [cell for cell in lib.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{path}: cell {cell_name} not found")

    found = {}
    for pin in cells[0].find("pin"):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            where = f"{path}: pin {pin.args[0]} {kind}"
            rises = timing.find("cell_rise")
            if len(rises) != 1:
                raise LibertyError(f"{where} has no cell_rise table")
            rise = rises[0]
            values = numbers(rise.complex.get("values", [[]])[0], path, f"{where} values")
            template_name = rise.args[0] if rise.args else ""
            if template_name == "scalar":
                index = [0.0]
            else:
                template = templates.get(template_name)
                if template is None:
                    raise LibertyError(f"{where} uses unknown template {template_name}")
                variable = template.attributes.get("variable_1", "")
                if variable != "input_net_transition" or "variable_2" in template.attributes:
                    raise LibertyError(f"{where} is not indexed by input_net_transition alone")
                index_args = rise.complex.get("index_1") or template.complex.get("index_1")
                if not index_args:
                    raise LibertyError(f"{where} has no index_1")
                index = [value * scale for value in numbers(index_args[0], path, f"{where} index_1")]
            if len(index) != len(values) or not values:
                raise LibertyError(f"{where} has {len(values)} values for {len(index)} slews")
            if any(later <= earlier for earlier, later in zip(index, index[1:])):
                raise LibertyError(f"{where} index is not increasing")
            side = "min" if kind.startswith("min") else "max"
            found.setdefault(pin.args[0], {})[side] = Table(index, [value * scale for value in values])

    complete = {pin: tables for pin, tables in found.items() if len(tables) == 2}
    for pin, tables in found.items():
        if len(tables) != 2:
            raise LibertyError(f"{path}: pin {pin} has only a {list(tables)[0]}_clock_tree_path group")
    return complete

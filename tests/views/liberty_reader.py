# ------------------------------------------------------------------
# liberty_reader.py: small Liberty reader for the view tests
# ------------------------------------------------------------------

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


@dataclass
class Group:
    kind: str
    names: list
    attributes: dict = field(default_factory=dict)
    complex: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def find(self, kind, name):
        for group in self.groups:
            if group.kind == kind and name in group.names:
                return group
        return None


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty text at offset {position}")
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punctuation:
            yield ("punct", punctuation)
        elif word:
            yield ("word", word)


def parse(text):
    """The top group (normally the library) of a Liberty text."""
    stream = list(tokens(text))
    group, end = parse_group(stream, 0)
    return group


def parse_group(stream, index):
    kind = stream[index][1]
    names, index = parse_arguments(stream, index + 1)
    if stream[index] != ("punct", "{"):
        raise ValueError(f"group {kind} has no body")
    group = Group(kind, names)
    index += 1
    while stream[index] != ("punct", "}"):
        name = stream[index][1]
        following = stream[index + 1]
        if following == ("punct", ":"):
            value = stream[index + 2][1]
            index += 3
            if index < len(stream) and stream[index] == ("punct", ";"):
                index += 1
            group.attributes[name] = value
        elif following == ("punct", "("):
            arguments, after = parse_arguments(stream, index + 1)
            if after < len(stream) and stream[after] == ("punct", "{"):
                child, index = parse_group(stream, index)
                group.groups.append(child)
            else:
                group.complex[name] = arguments
                index = after + 1 if stream[after] == ("punct", ";") else after
        else:
            raise ValueError(f"unexpected {name!r} in group {kind}")
    return group, index + 1


def parse_arguments(stream, index):
    if stream[index] != ("punct", "("):
        raise ValueError("expected '('")
    arguments = []
    index += 1
    while stream[index] != ("punct", ")"):
        if stream[index] != ("punct", ","):
            arguments.append(stream[index][1])
        index += 1
    return arguments, index + 1


def floats(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def lookup_table(library, table):
    """(variables, indices, rows) of a lookup table in library units. Each index
    comes from the table or else from its template, and rows has one row per
    point of index_1 in two dimensions, or a single row in one."""
    if len(table.names) != 1:
        raise ValueError(f"{table.kind} names no template")
    template = library.find("lu_table_template", table.names[0])
    if template is None:
        raise ValueError(f"{table.kind}({table.names[0]}) has no lu_table_template")
    variables = []
    while f"variable_{len(variables) + 1}" in template.attributes:
        variables.append(template.attributes[f"variable_{len(variables) + 1}"])
    if len(variables) not in (1, 2):
        raise ValueError(f"template {table.names[0]} has {len(variables)} variables")

    indices = []
    for number, variable in enumerate(variables, 1):
        source = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not source:
            raise ValueError(f"{table.kind}({table.names[0]}) has no index_{number} ({variable})")
        index = floats(source[0])
        if not index or any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise ValueError(f"{table.kind}({table.names[0]}) index_{number} does not rise: {source[0]}")
        indices.append(index)
    for name in list(table.complex) + list(template.complex):
        if name.startswith("index_") and int(name[6:]) > len(variables):
            raise ValueError(f"{table.kind}({table.names[0]}) has {name} but "
                             f"{len(variables)} variables")

    rows = [floats(row) for row in table.complex.get("values", [])]
    height = len(indices[0]) if len(indices) == 2 else 1
    if len(rows) != height or any(len(row) != len(indices[-1]) for row in rows):
        raise ValueError(f"{table.kind}({table.names[0]}) holds {[len(row) for row in rows]} values "
                         f"for indices of {[len(index) for index in indices]} points")
    return variables, indices, rows


def cell_pins(library):
    """{pin name: pin group} of the library's single cell, bus bits included."""
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"expected one cell, found {len(cells)}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.names[0]] = group
        elif group.kind == "bus":
            for bit in group.children("pin"):
                pins[bit.names[0]] = bit
    return pins


def time_scale_ps(library):
    units = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
    unit = library.attributes.get("time_unit")
    if unit not in units:
        raise ValueError(f"unknown time_unit {unit!r}")
    return units[unit]

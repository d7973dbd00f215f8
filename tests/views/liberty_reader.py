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

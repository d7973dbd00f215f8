#!/usr/bin/env python3
# ------------------------------------------------------------------
# draw.py: draw planted faults for the fault table
# ------------------------------------------------------------------
"""Usage: draw.py --seed N --count K --check CMD FILE... >> table.tsv

Picks K lines at random from the named files and gives each the first
operator from the fixed list below that changes it.  The table row
keeps the line's text, so the fault follows the line when it moves.
"""

import argparse
import random
import re
import sys

# Operators
# Each is (name, pattern, replacement); the first that changes a line wins.
OPERATORS = [
    ("relational", r"<=", "<"),
    ("relational", r">=", ">"),
    ("relational", r"(?<![<>=!])<(?![<=])", "<="),
    ("relational", r"(?<![<>=!-])>(?![>=])", ">="),
    ("equality", r"==", "!="),
    ("equality", r"!=", "=="),
    ("arithmetic", r"(?<=[\w)\]] )\+(?= )", "-"),
    ("arithmetic", r"(?<=[\w)\]] )-(?= [\w(])", "+"),
    ("boolean", r"\band\b", "or"),
    ("boolean", r"\bor\b", "and"),
    ("boolean", r"\bnot ", ""),
    ("constant", r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])", None),
    ("boolean_literal", r"\bTrue\b", "False"),
    ("boolean_literal", r"\bFalse\b", "True"),
]


def scale_constant(match):
    text = match.group(0)
    if "." in text:
        return repr(round(float(text) * 1.25, 6))
    return str(int(text) + 1) if int(text) < 4 else str(int(int(text) * 1.25))


def mutate(line):
    for name, pattern, replacement in OPERATORS:
        if replacement is None:
            changed = re.sub(pattern, scale_constant, line, count=1)
        else:
            changed = re.sub(pattern, replacement, line, count=1)
        if changed != line:
            return name, changed
    return None, line


def candidate(line):
    stripped = line.strip()
    return (stripped and not stripped.startswith(("#", "import ", "from ", '"""', "//"))
            and len(stripped) > 6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--prefix", required=True, help="fault id prefix")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    generator = random.Random(options.seed)
    lines = []
    for path in options.files:
        with open(path) as handle:
            for text in handle:
                text = text.rstrip("\n")
                if candidate(text) and mutate(text)[0]:
                    lines.append((path, text))

    if len(lines) < options.count:
        sys.exit(f"draw.py: only {len(lines)} mutable lines")
    for index, (path, text) in enumerate(generator.sample(lines, options.count)):
        operator, changed = mutate(text)
        row = [f"{options.prefix}{index + 1}", path, operator, text, changed, options.check]
        if any("\t" in field for field in row):
            sys.exit(f"draw.py: tab in {path}: {text!r}")
        print("\t".join(row))


if __name__ == "__main__":
    main()

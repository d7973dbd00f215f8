#!/usr/bin/env python3
# ------------------------------------------------------------------
# same_layout.py: does a rerun's layout equal the baseline's
# ------------------------------------------------------------------
"""Usage: same_layout.py BASE_OUT RUN_OUT [--text FILE]

Compares the run folders' mc_chip.odb byte for byte and their
mc_chip.gds record for record with the library and structure dates
cleared, since the GDS writer stamps the time of writing. Exits 0 when
both equal the baseline's, 1 when one differs, and 2 when a file is
missing or a GDS cannot be read.
"""

import argparse
import hashlib
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from judge import digest as database_digest  # noqa: E402

# BGNLIB and BGNSTR carry the modification and access dates
DATED = (0x0102, 0x0502)


class CannotRun(Exception):
    pass


def layout_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise CannotRun(f"{path}: a record is cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise CannotRun(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        raise CannotRun(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("run")
    parser.add_argument("--text")
    args = parser.parse_args()
    lines = []
    try:
        same = True
        for name, reader in (("mc_chip.odb", database_digest), ("mc_chip.gds", layout_digest)):
            paths = [os.path.join(folder, name) for folder in (args.base, args.run)]
            for path in paths:
                if not os.path.isfile(path):
                    raise CannotRun(f"no file {path}")
            digests = [reader(path) for path in paths]
            equal = digests[0] == digests[1]
            same &= equal
            lines.append(f"{name}: baseline {digests[0][:12]}, run {digests[1][:12]}, "
                         f"{'equal' if equal else 'different'}")
        lines.append("same layout: yes" if same else "same layout: no")
        status = 0 if same else 1
    except (CannotRun, OSError, struct.error) as error:
        lines.append(f"same layout: cannot run: {error}")
        status = 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.text:
        with open(args.text, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())

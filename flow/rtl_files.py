#!/usr/bin/env python3
# ------------------------------------------------------------------
# rtl_files.py: the RTL files that one master elaborates
# ------------------------------------------------------------------
"""Usage: rtl_files.py DIR TOP

Prints the package file and the file of every module reachable from
TOP, one path a line: each DIR/NAME.sv defines module NAME, and a line
that starts with the name of such a module instantiates it.  A master's
synthesis reads these files alone and its stage stamp hashes them, so a
change to another master's RTL leaves it as it is.
"""

import os
import re
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    folder, top = argv[1], argv[2]
    modules = {name[:-3] for name in os.listdir(folder)
               if name.endswith(".sv") and name != "mc_pkg.sv"}
    if top not in modules:
        sys.exit(f"rtl_files.py: no {top}.sv in {folder}")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s*(#|[A-Za-z_]\w*\s*\()", re.M)
    seen, todo = set(), [top]
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.add(name)
        with open(os.path.join(folder, name + ".sv")) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        todo.extend(m.group(1) for m in instance.finditer(text)
                    if m.group(1) in modules and m.group(1) != name)
    paths = [os.path.join(folder, "mc_pkg.sv")]
    paths += [os.path.join(folder, name + ".sv") for name in sorted(seen)]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        sys.exit(f"rtl_files.py: missing {' '.join(missing)}")
    print("\n".join(paths))


if __name__ == "__main__":
    main(sys.argv)

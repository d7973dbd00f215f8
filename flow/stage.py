#!/usr/bin/env python3
# ------------------------------------------------------------------
# stage.py: rerun a flow stage when its inputs' content changes
# ------------------------------------------------------------------
"""Usage: stage.py STAMP --in FILE... [--env NAME...] -- COMMAND...

The stage is skipped when STAMP holds the same digest of the named
inputs (file contents, globbed, folders walked) and environment values
as the last successful run.  Dates are never looked at, because a fresh
checkout gives every file a new date.
"""

import glob
import hashlib
import os
import subprocess
import sys


def digest(paths, env_names):
    hasher = hashlib.sha256()
    for pattern in paths:
        matches = sorted(glob.glob(pattern)) or [pattern]
        for path in matches:
            if os.path.isdir(path):
                files = sorted(os.path.join(root, name)
                               for root, _, names in os.walk(path) for name in names
                               if "__pycache__" not in root.split(os.sep))
            else:
                files = [path]
            for name in files:
                hasher.update(name.encode())
                if not os.path.exists(name):
                    sys.exit(f"stage.py: input {name} is missing")
                with open(name, "rb") as handle:
                    hasher.update(hashlib.sha256(handle.read()).digest())
    for name in env_names:
        hasher.update(f"{name}={os.environ.get(name, '')}".encode())
    return hasher.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    stamp = head[0]
    inputs, env_names, bucket = [], [], None
    for word in head[1:]:
        if word == "--in":
            bucket = inputs
        elif word == "--env":
            bucket = env_names
        elif bucket is None:
            sys.exit(f"stage.py: stray argument {word}")
        else:
            bucket.append(word)

    key = digest(inputs, env_names)
    if os.path.exists(stamp) and open(stamp).read().strip() == key:
        print(f"stage.py: {stamp} is up to date")
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

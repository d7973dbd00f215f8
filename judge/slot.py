#!/usr/bin/env python3
# ------------------------------------------------------------------
# slot.py: run a command in one of N machine-wide slots
# ------------------------------------------------------------------
"""Usage: slot.py --slots N --dir DIR [--poll S] -- COMMAND...

Waits until one of N lock files in DIR is free, holds it while COMMAND
runs, and exits with COMMAND's status. A signoff run of a full-size top
holds about 7 GB, so the release bounds how many run at once across
its blocks.
"""

import argparse
import fcntl
import os
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slots", type=int, required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--poll", type=float, default=20.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if args.slots < 1 or not command:
        parser.error("give --slots of at least 1 and a command after --")
    os.makedirs(args.dir, exist_ok=True)

    waited = 0.0
    while True:
        for number in range(args.slots):
            handle = open(os.path.join(args.dir, f"slot{number}.lock"), "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                handle.close()
                continue
            if waited:
                print(f"slot: slot {number} free after {waited:.0f} s", file=sys.stderr)
            try:
                return subprocess.call(command)
            finally:
                handle.close()
        time.sleep(args.poll)
        waited += args.poll


if __name__ == "__main__":
    sys.exit(main())

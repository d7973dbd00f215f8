#!/usr/bin/env python3
# ------------------------------------------------------------------
# run.py: plant every fault of the table and expect a catch
# ------------------------------------------------------------------
"""Usage: run.py [--table tests/faults/table.tsv] [--only ID...]

Each fault is planted in a fresh copy of the checkout, and its check
must then fail.  Each distinct check must pass on an unplanted copy
first, since a check that always fails proves nothing.
"""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TIMEOUT = 900


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 6:
                sys.exit(f"run.py: {path}:{number}: expected 6 fields, got {len(fields)}")
            rows.append(dict(zip(["id", "file", "operator", "before", "after", "check"], fields)))
    return rows


def read_pending(path):
    """Faults known to be missed, each with its reason: id, then the reason."""
    pending = {}
    if os.path.exists(path):
        with open(path) as handle:
            for text in handle:
                text = text.strip()
                if text and not text.startswith("#"):
                    fault, _, reason = text.partition(" ")
                    if not reason.strip():
                        sys.exit(f"run.py: pending fault {fault} has no reason")
                    pending[fault] = reason.strip()
    return pending


def copy_checkout(target):
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            check=True, capture_output=True, text=True).stdout.split("\n")
    for name in filter(None, listed):
        source = os.path.join(ROOT, name)
        if not os.path.isfile(source):
            continue
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(source, destination)

    # Built views are read, never written, by the checks
    os.symlink(os.path.realpath(os.path.join(ROOT, "build")), os.path.join(target, "build-shared"))


def plant(target, row):
    path = os.path.join(target, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, text in enumerate(lines) if text == row["before"]]
    if len(hits) != 1:
        raise RuntimeError(f"fault {row['id']}: line found {len(hits)} times in {row['file']}")
    lines[hits[0]] = row["after"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_check(target, command, log):
    environment = dict(os.environ, EGERIA_FAULT_COPY="1", EGERIA_SHARED_BUILD=os.path.join(target, "build-shared"))
    try:
        result = subprocess.run(command, shell=True, cwd=target, env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        return result.returncode
    except subprocess.TimeoutExpired:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=os.path.join(ROOT, "tests/faults/table.tsv"))
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()

    rows = read_table(options.table)
    pending = read_pending(os.path.join(os.path.dirname(options.table), "pending"))

    # Equivalent and retired faults stay listed with their reason and are not planted
    for row in rows:
        if row["check"].startswith(("equivalent:", "retired:")):
            print(f"{row['id']:6} listed  {row['check']}")
    rows = [row for row in rows if not row["check"].startswith(("equivalent:", "retired:"))]
    if options.only:
        rows = [row for row in rows if row["id"] in options.only]
    if not rows:
        sys.exit("run.py: no faults to run")
    logs = os.path.join(ROOT, "build", "faults")
    os.makedirs(logs, exist_ok=True)

    # Clean copies
    clean = {}
    for command in sorted({row["check"] for row in rows}):
        with tempfile.TemporaryDirectory(dir=logs) as target:
            copy_checkout(target)
            with open(os.path.join(logs, f"clean-{len(clean)}.log"), "w") as log:
                clean[command] = run_check(target, command, log)
        print(f"clean  {'pass' if clean[command] == 0 else 'FAIL'}  {command}")

    # Planted copies
    caught = missed = 0
    for row in rows:
        with tempfile.TemporaryDirectory(dir=logs) as target:
            copy_checkout(target)
            try:
                plant(target, row)
            except RuntimeError as error:
                print(f"{row['id']:6} ERROR  {error}")
                missed += 1
                continue
            with open(os.path.join(logs, f"{row['id']}.log"), "w") as log:
                status = run_check(target, row["check"], log)
        if clean[row["check"]] != 0:
            verdict = "ERROR"
        elif status is None:
            verdict = "TIMEOUT"
        elif status != 0:
            verdict = "caught"
        else:
            verdict = "MISSED"
        print(f"{row['id']:6} {verdict:7} {row['operator']:15} {row['file']}: {row['before'].strip()[:60]}")
        if row["id"] in pending:
            if verdict == "MISSED":
                print(f"       pending: {pending[row['id']]}")
                continue
            print(f"       {row['id']} is on the pending list but was not missed: remove the row")
            verdict = "STALE"
        caught += verdict == "caught"
        missed += verdict != "caught"

    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

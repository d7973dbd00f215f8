# ------------------------------------------------------------------
# conftest.py: mini's run folders and one judged baseline
# ------------------------------------------------------------------

import json
import os
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
JUDGE = os.path.join(REPO, "judge", "judge.py")
COMPARE = os.path.join(REPO, "judge", "compare.py")
sys.path.insert(0, os.path.join(REPO, "judge"))

# The folders can be pointed elsewhere, for example at another size
OUT = os.path.abspath(os.environ.get("JUDGE_TEST_OUT", os.path.join(REPO, "build/top/mini/chip9/base/out")))
VIEWS = os.path.abspath(os.environ.get("JUDGE_TEST_VIEWS", os.path.join(REPO, "build/views/mini")))


def run_judge(work, out=OUT, views=VIEWS, run="base", extra=()):
    command = [sys.executable, JUDGE, "--size", "mini", "--arr", "chip9", "--run", run,
               "--out-dir", out, "--views", views, "--work", str(work), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def run_compare(*arguments):
    return subprocess.run([sys.executable, COMPARE, *arguments], capture_output=True, text=True)


def clone(source, target, skip=()):
    """A folder of links to the source's files, so that one file can be changed or left out."""
    os.makedirs(target)
    source = os.path.abspath(source)
    for root, folders, files in os.walk(source):
        relative = os.path.relpath(root, source)
        for folder in folders:
            os.makedirs(os.path.join(target, relative, folder), exist_ok=True)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            if path in skip:
                continue
            os.symlink(os.path.join(root, name), os.path.join(target, path))
    return target


def replace(target, relative, text):
    path = os.path.join(target, relative)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)


@pytest.fixture(scope="session")
def case():
    for folder, what in ((OUT, "top run"), (VIEWS, "partition views")):
        if not os.path.isdir(folder):
            pytest.fail(f"the mini {what} is missing: {folder} (build it before the judge's tests)")
    return {"out": OUT, "views": VIEWS}


@pytest.fixture(scope="session")
def judged(case, tmp_path_factory):
    work = tmp_path_factory.mktemp("judged")
    result = run_judge(work)
    assert result.returncode == 0, result.stderr
    with open(work / "judge.json") as handle:
        return {"path": str(work / "judge.json"), "data": json.load(handle), "work": work}

# ------------------------------------------------------------------
# test_png.py: the placement picture
# ------------------------------------------------------------------

import glob
import json
import os
import subprocess
import sys

from conftest import REPO

PNG = os.path.join(REPO, "judge", "png.py")


def draw(odb, judge_file, picture):
    return subprocess.run([sys.executable, PNG, odb, str(picture), "--judge", str(judge_file)],
                          capture_output=True, text=True)


def test_picture_is_small_and_a_png(case, judged, tmp_path):
    odb = glob.glob(os.path.join(case["out"], "*.odb"))[0]
    result = draw(odb, judged["path"], tmp_path / "trunk.png")
    assert result.returncode == 0, result.stdout + result.stderr
    data = (tmp_path / "trunk.png").read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    assert len(data) < 200 * 1024


def test_picture_without_trunk_nets_fails(case, judged, tmp_path):
    odb = glob.glob(os.path.join(case["out"], "*.odb"))[0]
    data = json.loads(open(judged["path"]).read())
    for item in data["trunk"]:
        item["net_names"] = ["no_such_net"]
    doctored = tmp_path / "judge.json"
    doctored.write_text(json.dumps(data))
    result = draw(odb, doctored, tmp_path / "trunk.png")
    assert result.returncode != 0
    assert "none of the clock nets" in result.stderr + result.stdout

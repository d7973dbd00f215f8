#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_mock.py: runs the OpenROAD scripts on the mock top
# ------------------------------------------------------------------
"""Usage: run_mock.py [--skip-route]

Exits 1 when any check below behaves otherwise than expected. Work
files go to build/tcl/mock/run.
"""

import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
LAUNCHER = os.environ.get("EGERIA_CTS", os.path.join(REPO, "bin", "egeria-cts"))

# The Tcl library comes from the launcher's own copy of the tool, so that
# EGERIA_CTS points the planner and the replay at one copy.
TCL = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(LAUNCHER))), "egeria_cts", "tcl")
MOCK = os.path.join(REPO, "build", "tcl", "mock")
RUN = os.path.join(MOCK, "run")

results = []


def record(name, ok, detail):
    results.append((name, ok))
    print(f"{'PASS' if ok else 'FAIL'}  {name:34s} {detail}", flush=True)


def openroad(script, log, **env):
    full = dict(os.environ, EGERIA_TCL=TCL)
    for key in ("EGERIA_CONFIG", "EGERIA_PROBLEM", "EGERIA_CHANGES", "EGERIA_TIMING",
                "EGERIA_ODB", "EGERIA_JOB"):
        full.pop(key, None)
    full.update(env)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=full, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1200)
    with open(log) as handle:
        return result.returncode, handle.read()


def error_line(text):
    for line in text.splitlines():
        if line.startswith("egeria-cts: error:"):
            return line
    return ""


def case_dir(name):
    path = os.path.join(RUN, name)
    os.makedirs(path, exist_ok=True)
    return path


def edit_db(source, edit, target):
    code, text = openroad(os.path.join(HERE, "edit_db.tcl"), target + ".log",
                          MOCK_IN=source, MOCK_EDIT=edit, MOCK_OUT=target)
    if code != 0 or not os.path.exists(target):
        raise SystemExit(f"run_mock.py: edit '{edit}' failed, see {target}.log")
    return target


def write_config(config, path):
    with open(path, "w") as handle:
        json.dump(config, handle, indent=2)
    return path


# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------
def extract(config_path, directory):
    problem = os.path.join(directory, "problem.json")
    code, text = openroad(os.path.join(TCL, "extract.tcl"), os.path.join(directory, "extract.log"),
                          EGERIA_CONFIG=config_path, EGERIA_PROBLEM=problem)
    return code, text, problem


def check_problem(problem):
    with open(problem) as handle:
        data = json.load(handle)
    sinks = {sink["id"]: sink for sink in data["sinks"]}
    instances = {item["name"]: item for item in data["instances"]}
    clocks = {clock["name"]: clock for clock in data["clocks"]}
    issues = []
    if len(sinks) != 7:
        issues.append(f"{len(sinks)} sinks, expected 7")
    if set(clocks) != {"clk_ctrl", "clk_div"}:
        issues.append(f"clocks {sorted(clocks)}")
    else:
        if clocks["clk_ctrl"]["root"]["pin"] != "u_clkmux/Y":
            issues.append("clk_ctrl root is not u_clkmux/Y")
        generated = clocks["clk_div"]["generated"] or {}
        if generated.get("through") != "u_gen/clk" or generated.get("master") != "clk_ctrl":
            issues.append(f"clk_div generated as {generated}")
        if clocks["clk_ctrl"]["sdc_names"].get("bypass") != "clk_byp":
            issues.append("bypass clock clk_byp is not mapped onto clk_ctrl")
    # Mirrored copies: MY puts the left-edge clock pin on the right edge,
    # MX moves a pin 10 um above the bottom to 10 um below the top.
    rect = instances["u_p1"]["rect"]
    if abs(sinks["u_p1/clk"]["x"] - (rect[2] - 0.25)) > 0.01:
        issues.append(f"u_p1/clk at x {sinks['u_p1/clk']['x']}, expected near {rect[2]}")
    rect = instances["u_p2"]["rect"]
    if abs(sinks["u_p2/clk"]["y"] - (rect[3] - 10.0)) > 0.01:
        issues.append(f"u_p2/clk at y {sinks['u_p2/clk']['y']}, expected {rect[3] - 10.0}")
    for sink in sinks.values():
        for corner in ("ss", "ff"):
            table = sink["insertion"][corner]
            if not table["slew"] or len(table["late"]) != len(table["slew"]):
                issues.append(f"insertion table of {sink['id']} at {corner}")
    modes = {mode["name"]: mode for mode in data["modes"]}
    if modes.get("bypass", {}).get("periods", {}).get("clk_ctrl") != 1250:
        issues.append("bypass period of clk_ctrl is not 1250")
    if not data["paths"] or not data["rows"] or len(data["buffers"]) != 3:
        issues.append("paths, rows or buffers empty")
    if set(data["fingerprint"]) != {"instances", "pins", "models", "sites", "constraints", "abstracts"}:
        issues.append("fingerprint keys")
    if [item["name"] for item in data["dont_touch"]] != ["spare_n"]:
        issues.append("dont_touch nets")
    return data, issues


def run_extract(config, config_path):
    directory = case_dir("extract")
    code, text, problem = extract(config_path, directory)
    if code != 0:
        record("extract", False, error_line(text) or f"exit {code}")
        raise SystemExit(1)
    data, issues = check_problem(problem)
    record("extract", not issues, "; ".join(issues) or
           f"{len(data['sinks'])} sinks, {len(data['paths'])} paths, {len(data['rows'])} row intervals")
    return data, problem

    
def bad_extracts(config):
    views = os.path.join(MOCK, "views")
    cases = []

    broken = json.loads(json.dumps(config))
    broken["design"]["sdc"]["bypass"] = os.path.join(MOCK, "missing.sdc")
    cases.append(("missing file", broken, "does not exist"))

    broken = json.loads(json.dumps(config))
    broken["clock"].append({"name": "clk_nope"})
    cases.append(("unknown clock", broken, "clk_nope"))

    directory = case_dir("bad_rotated")
    broken = json.loads(json.dumps(config))
    broken["design"]["odb"] = edit_db(config["design"]["odb"], "rotate u_p1 R90",
                                      os.path.join(directory, "rotated.odb"))
    cases.append(("rotated instance", broken, "u_p1 is placed R90"))

    broken = json.loads(json.dumps(config))
    del broken["partition"][0]["lib"]["ff"]
    cases.append(("missing corner", broken, "no Liberty for corner ff"))

    directory = case_dir("bad_group")
    with open(os.path.join(views, "mock_part_ss.lib")) as handle:
        text = handle.read()
    text, count = re.subn(r"      timing \(\) \{\n        timing_type : max_clock_tree_path;.*?\n      \}\n",
                          "", text, count=1, flags=re.S)
    assert count == 1
    model = os.path.join(directory, "mock_part_ss.lib")
    with open(model, "w") as handle:
        handle.write(text)
    broken = json.loads(json.dumps(config))
    broken["partition"][0]["lib"]["ss"] = model
    cases.append(("missing clock-tree-path group", broken, "no max_clock_tree_path group"))

    directory = case_dir("bad_dont_touch")
    broken = json.loads(json.dumps(config))
    broken["design"]["odb"] = edit_db(config["design"]["odb"], "dont_touch clk_ctrl",
                                      os.path.join(directory, "dont_touch.odb"))
    cases.append(("dont-touch root net", broken, "is dont_touch"))

    for name, broken, expected in cases:
        directory = case_dir("bad_" + name.replace(" ", "_").replace("-", "_"))
        code, text, problem = extract(write_config(broken, os.path.join(directory, "config.json")),
                                      directory)
        line = error_line(text)
        ok = code == 2 and expected in line and not os.path.exists(problem)
        record(f"extract rejects {name}", ok, line or f"exit {code}")


# ------------------------------------------------------------------
# Replay
# ------------------------------------------------------------------
def change_list(data, path, extra=""):
    head = ["egeria::begin full 1",
            "egeria::fingerprint {" + " ".join(f"{key} {value}" for key, value
                                              in data["fingerprint"].items()) + "}",
            "egeria::expect_trunk {}", ""]
    with open(os.path.join(HERE, "trunk_body.tcl")) as handle:
        body = handle.read()
    if extra:
        body = body.replace("egeria::commit", extra + "\negeria::commit")
    with open(path, "w") as handle:
        handle.write("\n".join(head) + body)
    return path


DELTA = """egeria::expect_trunk {{egeria_b0 BUFx12f_ASAP7_75t_R 52.002 8.1 egeria_b1 BUFx8_ASAP7_75t_R 11.016 8.1
                       egeria_b2 BUFx4f_ASAP7_75t_R 96.012 8.1 egeria_b3 BUFx4f_ASAP7_75t_R {b3_x} 55.08
                       egeria_b4 BUFx12f_ASAP7_75t_R 48.006 35.1}}
egeria::remove egeria_b3
egeria::buffer egeria_b5 BUFx8_ASAP7_75t_R 54.0 59.94 R0
egeria::net egeria_n1 egeria_b0/Y {{egeria_b1/A egeria_b2/A egeria_b5/A}}
egeria::net egeria_n4 egeria_b5/Y {{u_p2/clk}}
egeria::guide egeria_n1 M6 M5 {{11.1 8.2 96.1 8.2 54.1 8.2 54.1 60.1}}
egeria::guide egeria_n4 M6 M5 {{54.1 60.1 54.1 83.15 63.32 83.15}}
egeria::commit
"""


def delta_list(data, path, b3_x):
    lines = ["egeria::begin delta 1",
             "egeria::fingerprint {" + " ".join(f"{key} {value}" for key, value
                                               in data["fingerprint"].items()) + "}",
             DELTA.format(b3_x=b3_x)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def replay(name, odb, changes, config_path, out=""):
    directory = case_dir("replay_" + name)
    code, text = openroad(os.path.join(HERE, "replay_case.tcl"), os.path.join(directory, "replay.log"),
                          MOCK_ODB=odb, MOCK_CHANGES=changes, EGERIA_CONFIG=config_path,
                          MOCK_OUT=out)
    lines = {line.split()[0]: line for line in text.splitlines()
             if line.split() and line.split()[0] in ("REPLAY", "EDITS", "PLACEMENT")}
    return code, text, lines


def rule_faults(name, odb, changes, config_path, routed=False):
    """What is wrong with the routing rule of the list's nets on a database.

    Replay records the rule on each net and leaves it unassigned, so that
    global routing does not see it. After routing each net carries it.
    """
    directory = case_dir("rule_" + name)
    code, text = openroad(os.path.join(HERE, "rule_case.tcl"), os.path.join(directory, "rule_case.log"),
                          MOCK_ODB=odb, MOCK_CHANGES=changes)
    nets = {}
    ratios = {}
    count = None
    missing = []
    for words in (line.split() for line in text.splitlines()):
        if words[:1] == ["NET"] and len(words) == 4:
            nets[words[1]] = (words[2], words[3])
        elif words[:1] == ["MISSING"] and len(words) == 2:
            missing.append(words[1])
        elif words[:1] == ["LAYER"] and len(words) == 5:
            ratios[words[1], words[2]] = (float(words[3]), float(words[4]))
        elif words[:1] == ["RULES"] and len(words) == 2:
            count = int(words[1])
    if code != 0 or not nets:
        return [error_line(text) or f"exit {code}, see {directory}/rule_case.log"]

    faults = ["rule " + rule + " is not in the database" for rule in missing]
    if routed:
        bare = [net for net, (rule, _) in sorted(nets.items()) if rule == "none"]
        if bare:
            faults.append("no rule on " + " ".join(bare))
    else:
        early = [net for net, (rule, _) in sorted(nets.items()) if rule != "none"]
        if early:
            faults.append("rule assigned before global routing on " + " ".join(early))
        bare = [net for net, (_, recorded) in sorted(nets.items()) if recorded == "none"]
        if bare:
            faults.append("no rule recorded on " + " ".join(bare))
    with open(config_path) as handle:
        layers = sorted({layer for pair in json.load(handle)["trunk"]["layers"] for layer in pair})
    for rule in sorted({rule for pair in nets.values() for rule in pair} - {"none"}):
        for (owner, layer), (spacing, width) in sorted(ratios.items()):
            wanted = 2.0 if layer in layers else 0.0
            if owner == rule and (spacing != wanted or width != 1.0):
                faults.append(f"{rule} on {layer}: spacing x{spacing:.2f}, width x{width:.2f}")
    if count != 1:
        faults.append(f"{count} rules in the database")
    return faults


def run_replays(data, config, config_path):
    directory = case_dir("replay_good")
    good = change_list(data, os.path.join(directory, "changes.tcl"))
    replayed = os.path.join(directory, "replayed.odb")
    code, text, lines = replay("good", config["design"]["odb"], good, config_path, replayed)
    ok = (code == 0 and lines.get("REPLAY") == "REPLAY applied" and lines.get("EDITS") == "EDITS made"
          and lines.get("PLACEMENT") == "PLACEMENT legal")
    record("replay applies a good list", ok, " / ".join(lines.values()))
    faults = rule_faults("good", replayed, good, config_path)
    record("replay records the rule on trunk nets and holds it back from global routing", not faults,
           "; ".join(faults) or "every net, spacing x2")

    directory = case_dir("replay_port")
    port = change_list(data, os.path.join(directory, "changes.tcl"),
                       "egeria::net clk_byp_i clk_byp_i {u_clkmux/B1}")
    code, text, lines = replay("port", config["design"]["odb"], port, config_path,
                               os.path.join(directory, "port.odb"))
    if lines.get("REPLAY") == "REPLAY applied":
        faults = rule_faults("port", os.path.join(directory, "port.odb"), port, config_path)
    else:
        faults = [lines.get("REPLAY", f"exit {code}")]
    record("replay gives a port net the rule", not faults, "; ".join(faults) or "clk_byp_i")

    cases = []
    directory = case_dir("replay_moved")
    moved = edit_db(config["design"]["odb"], "move u_p0 0.54 0", os.path.join(directory, "moved.odb"))
    cases.append(("moved instance", moved, good, config_path, "fingerprint instances differs"))

    directory = case_dir("replay_model")
    with open(os.path.join(MOCK, "views", "mock_part_ff.lib")) as handle:
        text = handle.read()
    model = os.path.join(directory, "mock_part_ff.lib")
    with open(model, "w") as handle:
        handle.write(text.replace("index_1 (\"10.000, 20.000", "index_1 (\"11.000, 20.000", 1))
    changed = json.loads(json.dumps(config))
    changed["partition"][0]["lib"]["ff"] = model
    cases.append(("changed model", config["design"]["odb"], good,
                  write_config(changed, os.path.join(directory, "config.json")),
                  "fingerprint models differs"))

    directory = case_dir("replay_constraints")
    mode, sdc = next(iter(config["design"]["sdc"].items()))
    with open(sdc) as handle:
        text = handle.read()
    constraints = os.path.join(directory, os.path.basename(sdc))
    with open(constraints, "w") as handle:
        handle.write(text + "\n# edited after planning\n")
    changed = json.loads(json.dumps(config))
    changed["design"]["sdc"][mode] = constraints
    cases.append(("changed constraints", config["design"]["odb"], good,
                  write_config(changed, os.path.join(directory, "config.json")),
                  "fingerprint constraints differs"))

    directory = case_dir("replay_overlap")
    overlap = change_list(data, os.path.join(directory, "changes.tcl"))
    with open(overlap) as handle:
        text = handle.read()
    with open(overlap, "w") as handle:
        handle.write(text.replace("11.016  8.1   R0", "52.002  5.13  MX"))
    cases.append(("buffer on a placed cell", config["design"]["odb"], overlap, config_path,
                  "overlaps u_clkmux"))

    directory = case_dir("replay_dont_touch")
    touch = change_list(data, os.path.join(directory, "changes.tcl"),
                        "egeria::net egeria_n9 u_spare/Y {u_p0/ddin}")
    cases.append(("edit of a dont-touch net", config["design"]["odb"], touch, config_path,
                  "dont-touch net spare_n"))

    directory = case_dir("replay_undriven")
    partial = change_list(data, os.path.join(directory, "changes.tcl"))
    with open(partial) as handle:
        text = handle.read()
    with open(partial, "w") as handle:
        handle.write(text.replace("egeria::net egeria_n4 egeria_b3/Y {u_p2/clk}",
                                  "egeria::net egeria_n4 egeria_b3/Y {}"))
    cases.append(("list that leaves a sink without a driver", config["design"]["odb"], partial,
                  config_path, "without a driver"))

    directory = case_dir("replay_delta")
    delta = delta_list(data, os.path.join(directory, "delta.tcl"), "54.0")
    code, text, lines = replay("delta", replayed, delta, config_path, os.path.join(directory, "delta.odb"))
    ok = (code == 0 and lines.get("REPLAY") == "REPLAY applied" and lines.get("EDITS") == "EDITS made"
          and lines.get("PLACEMENT") == "PLACEMENT legal")
    record("replay applies a delta list", ok, " / ".join(lines.values()))
    faults = rule_faults("delta", os.path.join(directory, "delta.odb"), delta, config_path)
    record("delta replay keeps one rule", not faults, "; ".join(faults) or "rule reused")

    directory = case_dir("replay_stale_delta")
    stale = delta_list(data, os.path.join(directory, "delta.tcl"), "54.054")
    cases.append(("delta on another trunk", replayed, stale, config_path, "trunk instance egeria_b3 is at"))

    for name, odb, changes, config_used, expected in cases:
        code, text, lines = replay(name.replace(" ", "_").replace("-", "_"), odb, changes, config_used)
        all_errors = " | ".join(line for line in text.splitlines() if line.startswith("egeria-cts:"))
        ok = (lines.get("REPLAY", "").startswith("REPLAY rejected") and lines.get("EDITS") == "EDITS none"
              and expected in all_errors)
        record(f"replay rejects {name}", ok,
               (error_line(text) or lines.get("REPLAY", "no REPLAY line")) + " / " + lines.get("EDITS", ""))
    return good, replayed


# ------------------------------------------------------------------
# Eco delta on a replayed trunk
# ------------------------------------------------------------------
# Netlist drops on the mirrored copies: u_p1 (MY) is edited locally and
# u_p2 (MX) is planned again, so the deltas move, drop and add buffers.
ECO_DROPS = [("u_p1/clk", 1.2), ("u_p2/clk", 1.36)]


def planner(arguments, log):
    with open(log, "w") as handle:
        result = subprocess.run([LAUNCHER] + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=600)
    with open(log) as handle:
        return result.returncode, handle.read()


def trunk_state(name, odb, config_path, prefix):
    """Sites digest and the trunk's INST, NET and GUIDE lines, sorted."""
    directory = case_dir("state_" + name)
    code, text = openroad(os.path.join(HERE, "trunk_state.tcl"), os.path.join(directory, "state.log"),
                          MOCK_ODB=odb, EGERIA_CONFIG=config_path, MOCK_PREFIX=prefix)
    sites = next((line.split()[1] for line in text.splitlines() if line.startswith("SITES ")), None)
    lines = sorted(line for line in text.splitlines() if line.split()[:1] in (["INST"], ["NET"], ["GUIDE"]))
    if code != 0 or sites is None:
        raise SystemExit(f"run_mock.py: trunk state of {odb} failed, see {directory}/state.log")
    return sites, lines


def state_difference(first, second):
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    return "; ".join([f"delta only: {line}" for line in only_first[:3]] +
                     [f"merged only: {line}" for line in only_second[:3]])


def expect_entries(text):
    match = re.search(r"^egeria::expect_trunk \{([^}]*)\}", text, flags=re.M)
    return match.group(1).split()


def with_expect_entries(text, words):
    return re.sub(r"^egeria::expect_trunk \{[^}]*\}", "egeria::expect_trunk {" + " ".join(words) + "}",
                  text, count=1, flags=re.M)


def eco_plan(directory, problem, previous, sink_id, factor):
    """The eco's delta and merged lists after one sink's insertion grows by factor."""
    with open(problem) as handle:
        data = json.load(handle)
    for sink in data["sinks"]:
        if sink["id"] == sink_id:
            for table in sink["insertion"].values():
                for analysis in ("early", "late"):
                    table[analysis] = [round(value * factor, 3) for value in table[analysis]]
    dropped = write_config(data, os.path.join(directory, "problem.json"))
    out = os.path.join(directory, "eco")
    code, text = planner(["plan", dropped, "--previous", previous, "--out", out],
                         os.path.join(directory, "eco.log"))
    delta = os.path.join(out, "changes_delta.tcl")
    if code != 0 or not os.path.exists(delta):
        return None, None, data
    return delta, os.path.join(out, "changes.tcl"), data


def run_eco_replay(config, config_path, problem):
    directory = case_dir("eco")
    fresh = config["design"]["odb"]
    prefix = config["trunk"].get("prefix", "egeria_")
    full = os.path.join(directory, "full")
    code, text = planner(["plan", problem, "--out", full], os.path.join(directory, "plan.log"))
    if code != 0:
        record("eco plans the previous full list", False, f"plan exit {code}, see {directory}/plan.log")
        return

    # Previous trunk, then a cell moved as repair and legalization would
    replayed = os.path.join(directory, "full.odb")
    code, text, lines = replay("eco_full", fresh, os.path.join(full, "changes.tcl"), config_path, replayed)
    if lines.get("REPLAY") != "REPLAY applied":
        record("eco replays the previous full list", False, error_line(text) or lines.get("REPLAY", f"exit {code}"))
        return
    legalized = edit_db(replayed, "move u_spare 0.216 0", os.path.join(directory, "legalized.odb"))
    sites, _ = trunk_state("legalized", legalized, config_path, prefix)

    edits = {}
    first_delta = None
    for sink_id, factor in ECO_DROPS:
        tag = sink_id.split("/")[0]
        case = case_dir(f"eco_{tag}")
        title = f"eco delta for {sink_id} x{factor}"
        delta, merged, data = eco_plan(case, problem, os.path.join(full, "changes.tcl"), sink_id, factor)
        if delta is None:
            record(f"{title} replays on the previous trunk", False, f"eco failed, see {case}/eco.log")
            continue
        first_delta = first_delta or delta
        with open(delta) as handle:
            words = [line.split()[0] for line in handle if line.startswith(("egeria::remove ", "egeria::buffer "))]
        edits[sink_id] = (words.count("egeria::remove"), words.count("egeria::buffer"))
        if sites == data["fingerprint"]["sites"]:
            record(f"{title} replays on the previous trunk", False, "the moved cell left the sites digest alone")
            continue

        after_delta = os.path.join(case, "delta.odb")
        code, text, lines = replay(f"eco_{tag}_delta", legalized, delta, config_path, after_delta)
        ok = (code == 0 and lines.get("REPLAY") == "REPLAY applied" and lines.get("EDITS") == "EDITS made"
              and lines.get("PLACEMENT") == "PLACEMENT legal")
        record(f"{title} replays on the previous trunk", ok,
               (error_line(text) or " / ".join(lines.values())) + f", sites {sites[:12]} against the "
               f"delta's {data['fingerprint']['sites'][:12]}")

        after_merged = os.path.join(case, "merged.odb")
        code, text, lines = replay(f"eco_{tag}_merged", fresh, merged, config_path, after_merged)
        if ok and lines.get("REPLAY") == "REPLAY applied":
            _, by_delta = trunk_state(f"{tag}_delta", after_delta, config_path, prefix)
            _, by_merged = trunk_state(f"{tag}_merged", after_merged, config_path, prefix)
            record(f"{title} and its merged list give one trunk", by_delta == by_merged and bool(by_delta),
                   state_difference(by_delta, by_merged) or f"{len(by_delta)} instance, net and guide lines")
        else:
            record(f"{title} and its merged list give one trunk", False,
                   error_line(text) or lines.get("REPLAY", f"exit {code}"))

    removes = sum(count for count, _ in edits.values())
    gives = sum(count for _, count in edits.values())
    record("eco deltas remove and give buffers", removes > 0 and gives > 0,
           ", ".join(f"{sink}: {r} removed, {g} given" for sink, (r, g) in edits.items()))
    if first_delta is None:
        return

    # Deltas whose expected trunk is not the database's
    with open(first_delta) as handle:
        delta_text = handle.read()
    words = expect_entries(delta_text)
    shifted = list(words)
    shifted[2] = f"{float(shifted[2]) + 0.054:.3f}"
    for name, entries, expected in (("shifted", shifted, f"trunk instance {words[0]}"),
                                    ("short", words[4:], words[0])):
        stale = os.path.join(directory, f"delta_{name}.tcl")
        with open(stale, "w") as handle:
            handle.write(with_expect_entries(delta_text, entries))
        code, text, lines = replay(f"eco_{name}", legalized, stale, config_path)
        all_errors = " | ".join(line for line in text.splitlines() if line.startswith("egeria-cts:"))
        ok = (lines.get("REPLAY", "").startswith("REPLAY rejected") and lines.get("EDITS") == "EDITS none"
              and expected in all_errors)
        record(f"replay rejects an eco delta with a {name} expected trunk", ok,
               (error_line(text) or lines.get("REPLAY", "no REPLAY line")) + " / " + lines.get("EDITS", ""))


# ------------------------------------------------------------------
# Refinement
# ------------------------------------------------------------------
def star_spef(changes, path):
    """A small SPEF for every net of a change list: 20 ohm and 2 fF from the driver to each load.

    The refinement reads the planned corridors' RC, which the tool writes
    from its own plan; the mock's hand-written list has no plan, so its
    nets get this fixed star, enough to time them.
    """
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "mock"', '*DATE "0"', '*VENDOR "mock"',
             '*PROGRAM "mock"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    with open(changes) as handle:
        for line in handle:
            if not line.startswith("egeria::net "):
                continue
            _, name, driver, rest = line.split(None, 3)
            loads = rest.strip().strip("{}").split()
            pin = lambda text: text.replace("/", ":")
            lines += [f"*D_NET {name} {2.0 * len(loads) + 1.0}", "*CONN", f"*I {pin(driver)} O"]
            lines += [f"*I {pin(load)} I" for load in loads]
            lines += ["*CAP", f"1 {name}:1 1.0"]
            lines += [f"{index} {pin(load)} 2.0" for index, load in enumerate(loads, start=2)]
            lines += ["*RES", f"1 {pin(driver)} {name}:1 1.0"]
            lines += [f"{index} {name}:1 {pin(load)} 20.0" for index, load in enumerate(loads, start=2)]
            lines += ["*END", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run_refine(config_path, good, data):
    directory = case_dir("refine")
    timing = os.path.join(directory, "timing.json")
    spef = star_spef(good, os.path.join(directory, "trunk.spef"))
    code, text = openroad(os.path.join(TCL, "refine.tcl"), os.path.join(directory, "refine.log"),
                          EGERIA_CONFIG=config_path, EGERIA_CHANGES=good, EGERIA_TIMING=timing,
                          EGERIA_SPEF=spef)
    issues = []
    if code != 0 or not os.path.exists(timing):
        issues.append(error_line(text) or f"exit {code}")
    else:
        with open(timing) as handle:
            result = json.load(handle)
        if result.get("format") != "egeria-timing/1":
            issues.append("format")
        if len(result["sinks"]) != 7:
            issues.append(f"{len(result['sinks'])} sinks")
        for sink, modes in result["sinks"].items():
            for mode in ("func", "bypass"):
                for corner in ("ss", "ff"):
                    if "arrival" not in modes.get(mode, {}).get(corner, {}):
                        issues.append(f"no arrival at {sink} {mode} {corner}")
        if len(result["nets"]) != 7 or len(result["stages"]) != 12:
            issues.append(f"{len(result['nets'])} nets, {len(result['stages'])} stages")
    worst = ""
    if not issues:
        worst = "worst slew at ss {:.1f} ps".format(max(net["ss"]["max_slew"] for net in result["nets"].values()))
    record("refine times a good list", not issues, "; ".join(issues) or worst)

    directory = case_dir("refine_stale")
    stale = dict(data, fingerprint=dict(data["fingerprint"], sites="0" * 64))
    changes = change_list(stale, os.path.join(directory, "changes.tcl"))
    timing = os.path.join(directory, "timing.json")
    code, text = openroad(os.path.join(TCL, "refine.tcl"), os.path.join(directory, "refine.log"),
                          EGERIA_CONFIG=config_path, EGERIA_CHANGES=changes, EGERIA_TIMING=timing,
                          EGERIA_SPEF=spef)
    line = error_line(text)
    record("refine rejects a stale list", code == 2 and "fingerprint sites" in line
           and not os.path.exists(timing), line or f"exit {code}")

    with open(spef) as handle:
        text = handle.read()
    start = text.index("*D_NET egeria_n3 ")
    partial = text[:start] + text[text.index("*END", start) + 5:]
    cut = "\n".join(line for line in text.splitlines() if "u_p0:clk " not in line + " ") + "\n"
    refine_rejects("partial_spef", config_path, good, partial, "egeria_n3 is missing",
                   "refine rejects parasitics that miss a trunk net")
    refine_rejects("cut_spef", config_path, good, cut, "egeria_n2 is missing",
                   "refine rejects parasitics that miss one load of a net")
    refine_rejects("no_spef", config_path, good, None, "trunk parasitics",
                   "refine rejects missing trunk parasitics")


def refine_rejects(name, config_path, good, spef_text, expected, title):
    """The timer stops with status 2 and the expected error, and writes no timing."""
    directory = case_dir("refine_" + name)
    timing = os.path.join(directory, "timing.json")
    spef = os.path.join(directory, "trunk.spef" if spef_text is not None else "missing.spef")
    if spef_text is not None:
        with open(spef, "w") as handle:
            handle.write(spef_text)
    code, text = openroad(os.path.join(TCL, "refine.tcl"), os.path.join(directory, "refine.log"),
                          EGERIA_CONFIG=config_path, EGERIA_CHANGES=good, EGERIA_TIMING=timing,
                          EGERIA_SPEF=spef)
    line = error_line(text)
    record(title, code == 2 and expected in line and not os.path.exists(timing), line or f"exit {code}")


# ------------------------------------------------------------------
# Post-route check
# ------------------------------------------------------------------
def trunk_check(name, odb, changes, config_path):
    directory = case_dir("trunk_" + name)
    env = {"EGERIA_CHANGES": changes, "EGERIA_CONFIG": config_path}
    if odb:
        env["EGERIA_ODB"] = odb
    return openroad(os.path.join(TCL, "trunk_check.tcl"), os.path.join(directory, "trunk_check.log"), **env)


def run_trunk_checks(replayed, good, config_path):
    directory = case_dir("route")
    routed = os.path.join(directory, "routed.odb")
    code, text = openroad(os.path.join(HERE, "route.tcl"), os.path.join(directory, "route.log"),
                          MOCK_IN=replayed, MOCK_OUT=routed)
    if code != 0 or not os.path.exists(routed):
        record("route the replayed mock", False, f"exit {code}, see {directory}/route.log")
        return
    record("route the replayed mock", True, routed)
    faults = rule_faults("routed", routed, good, config_path, routed=True)
    record("routed trunk nets keep the rule", not faults, "; ".join(faults) or "every net")

    code, text = trunk_check("good", routed, good, config_path)
    summary = [line for line in text.splitlines() if line.startswith("egeria-cts: trunk check:")]
    record("trunk_check passes the routed trunk", code == 0, summary[0] if summary else f"exit {code}")

    cases = [("moved buffer", "move egeria_b3 0.54 0", "MOVED"),
             ("rerouted net", "detour egeria_n3", "LENGTH"),
             ("unrouted net", "unroute egeria_n4", "UNROUTED"),
             ("net without its rule", "no_rule egeria_n2", "NO RULE")]
    for name, edit, expected in cases:
        tag = name.replace(" ", "_")
        damaged = edit_db(routed, edit, os.path.join(case_dir("trunk_" + tag), tag + ".odb"))
        code, text = trunk_check(tag, damaged, good, config_path)
        flagged = [line for line in text.splitlines() if expected in line]
        record(f"trunk_check flags a {name}", code == 1 and bool(flagged),
               (flagged[0].split()[0] + " " + expected) if flagged else f"exit {code}")

    directory = case_dir("trunk_stock")
    stock = os.path.join(directory, "stock.odb")
    code, text = openroad(os.path.join(HERE, "stock_cts.tcl"), os.path.join(directory, "stock_cts.log"),
                          EGERIA_CONFIG=config_path, MOCK_OUT=stock)
    if code != 0 or not os.path.exists(stock):
        record("trunk_check flags a stock-built trunk", False, f"stock tree failed, exit {code}")
    else:
        code, text = trunk_check("stock", stock, good, config_path)
        missing = [line.split()[0] for line in text.splitlines() if line.rstrip().endswith("MISSING")]
        record("trunk_check flags a stock-built trunk", code == 1 and len(missing) == 12,
               f"{len(missing)} planned instances and nets missing, exit {code}")

    code, text = trunk_check("no_list", routed, os.path.join(RUN, "missing.tcl"), config_path)
    line = error_line(text)
    record("trunk_check rejects a missing list", code == 2 and "does not exist" in line, line or f"exit {code}")


def main(argv):
    shutil.rmtree(RUN, ignore_errors=True)
    os.makedirs(RUN)
    result = subprocess.run([sys.executable, os.path.join(HERE, "make_mock.py"), MOCK])
    if result.returncode != 0:
        record("make_mock", False, f"exit {result.returncode}")
        return 1
    with open(os.path.join(MOCK, "config.json")) as handle:
        config = json.load(handle)
    config_path = os.path.join(MOCK, "config.json")

    data, problem = run_extract(config, config_path)
    bad_extracts(config)
    good, replayed = run_replays(data, config, config_path)
    run_eco_replay(config, config_path, problem)
    run_refine(config_path, good, data)
    if "--skip-route" not in argv:
        run_trunk_checks(replayed, good, config_path)

    failed = [name for name, ok in results if not ok]
    print(f"\n{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

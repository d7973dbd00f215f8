# ------------------------------------------------------------------
# eco_cases.py: netlist drops and previous lists for the eco tests
# ------------------------------------------------------------------

import copy
import math

import eco_support as eco
import support
from support import make_problems

# Sites as a flow's repair and legalization leave them after replay
REPAIRED_SITES = "5" * 64
STALE_DIGEST = "0" * 64
UNKNOWN_BUFFER = "BUFx2_ASAP7_75t_R"
DROPPED_LOAD = "u_ecc3/clk_ctrl"


def drops(chip):
    """New problems of the chip after one partition's views change."""
    ecc10 = make_problems.netlist_drop(chip, 1.10, ["mc_ecc"])
    ecc10["fingerprint"]["sites"] = REPAIRED_SITES

    # The front end moves 0.42 ps at SS, under the 0.5 ps that marks a sink changed.
    ecc10_ss = make_problems.netlist_drop(chip, 1.10, ["mc_ecc"], corners=("ss",))
    ecc10_ss = make_problems.netlist_drop(ecc10_ss, 1.002, ["mc_frontend"], corners=("ss",))

    return {
        "nodrop": chip,
        "ecc10": ecc10,
        "ecc36": make_problems.netlist_drop(chip, 1.36, ["mc_ecc"]),
        "ecc10_ss": ecc10_ss,
        "ecc10_ff": make_problems.netlist_drop(chip, 1.10, ["mc_ecc"], corners=("ff",)),
        "ecc2": make_problems.netlist_drop(chip, 1.10, ["u_ecc2"]),
        "fe10": make_problems.netlist_drop(chip, 1.10, ["mc_frontend"]),
    }


BLOCKED_BUFFER = "egeria_clk_div_buf3"


def blocked_rows(problem, buffer):
    """The problem with a placed cell on the buffer's sites, cut out of its row."""
    blocked = copy.deepcopy(problem)
    width = next(entry["width"] for entry in blocked["buffers"] if entry["master"] == buffer.master)
    rows = []
    for row in blocked["rows"]:
        if abs(row["y"] - buffer.y) > 1e-4 or not row["x0"] <= buffer.x < row["x1"]:
            rows.append(row)
            continue
        site = row["site_width"]
        left = row["x0"] + math.floor((buffer.x - row["x0"]) / site + 1e-9) * site
        right = row["x0"] + math.ceil((buffer.x + width - row["x0"]) / site - 1e-9) * site
        rows.append(dict(row, x1=round(left, 4)))
        rows.append(dict(row, x0=round(right, 4)))
    blocked["rows"] = rows
    blocked["fingerprint"]["sites"] = REPAIRED_SITES
    return blocked


def first_buffer(text):
    line = next(line for line in text.splitlines() if line.startswith("egeria::buffer "))
    return line.split()[1]


class EcoRuns:
    """Starts every eco of a wave at once, the second wave on the first's lists."""

    GOOD = ["nodrop", "ecc10", "ecc36", "ecc10_ss", "ecc10_ff", "ecc2", "fe10", "v1", "twice"]
    DELTAS = GOOD + ["blocked"]
    BAD = ["delta_kind", "real_delta", "v1_no_report", "v2_no_planned", "planned_missing",
           "instances", "pins", "abstracts", "unknown_master", "unreached_sink"]

    def __init__(self, chip_run, tmp_path_factory):
        self.chip_run = chip_run
        self.factory = tmp_path_factory
        self.waves = {}
        self.runs = {}

    def __call__(self, name):
        wave = "second" if name in ("twice", "real_delta") else "first"
        if wave not in self.waves:
            if wave == "second":
                self("ecc10").require_success()
            self.waves[wave] = getattr(self, wave)()
            eco.run_all(self.waves[wave].values())
            self.runs.update(self.waves[wave])
        return self.runs[name]

    def case(self, name, problem, text, report=None, planned_from=None, base=None):
        """base is the problem that the previous list was planned on."""
        run = eco.prepare(name, self.factory.mktemp("eco_" + name), problem, text, report)
        run.planned_from = planned_from or run.previous_path
        run.base_problem = base or self.chip_run.problem
        run.previous_report = report
        return run

    def first(self):
        chip = self.chip_run.problem
        text = self.chip_run.file("changes.tcl").read_text()
        report = self.chip_run.file("report.json")
        problems = drops(chip)
        ecc10 = problems["ecc10"]

        runs = {name: self.case(name, problem, text, report) for name, problem in problems.items()}
        runs["v1"] = self.case("v1", ecc10, eco.version_1(text), report,
                               planned_from=self.chip_run.file("changes.tcl"))
        buffer = next(b for b in support.ChangeList(text).buffers if b.name == BLOCKED_BUFFER)
        runs["blocked"] = self.case("blocked", blocked_rows(ecc10, buffer), text, report)

        bad = {
            "delta_kind": (eco.with_begin(text, "delta", 2), report),
            "v1_no_report": (eco.version_1(text), None),
            "v2_no_planned": (eco.without_planned(text), None),
            "planned_missing": (eco.without_planned_line(text, DROPPED_LOAD), report),
            "instances": (eco.with_fingerprint(text, "instances", STALE_DIGEST), report),
            "pins": (eco.with_fingerprint(text, "pins", STALE_DIGEST), report),
            "abstracts": (eco.with_fingerprint(text, "abstracts", STALE_DIGEST), report),
            "unknown_master": (eco.with_master(text, first_buffer(text), UNKNOWN_BUFFER), report),
            "unreached_sink": (eco.without_load(text, DROPPED_LOAD), report),
        }
        for name, (bad_text, bad_report) in bad.items():
            runs[name] = self.case(name, ecc10, bad_text, bad_report)
        return runs

    def second(self):
        ecc10 = self.runs["ecc10"]
        again = make_problems.netlist_drop(ecc10.problem, 1.10, ["mc_frontend"])
        return {
            "twice": self.case("twice", again, ecc10.out.joinpath("changes.tcl").read_text(),
                               ecc10.out / "report.json", base=ecc10.problem),
            "real_delta": self.case("real_delta", again,
                                    ecc10.out.joinpath("changes_delta.tcl").read_text(),
                                    base=ecc10.problem),
        }

# ------------------------------------------------------------------
# cli.py: egeria-cts commands
# ------------------------------------------------------------------

import argparse
import json
import os
import shutil
import sys
import tempfile
import traceback

from egeria_cts import config as configuration
from egeria_cts import boundary, emit, eco, flat_schedule, flow, problem as problem_file
from egeria_cts.errors import InputError
from egeria_cts.model import Model
from egeria_cts.planner import Plan
from egeria_cts.report import Report, plan_checks

OUTPUTS = ("problem.json", "changes.tcl", "report.json", "report.txt")

# The refinement's last trunk parasitics and timing, when it ran, and
# the flat boundary figures, when timing.flat asks for them
OPTIONAL = ("trunk.spef", "trunk_timing.json", "boundary.json")

# The replay checks the list's fingerprint against this copy of the configuration
CONFIG_OUTPUT = ("config.json",)


class Usage(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise Usage(message)


def arguments(argv):
    parser = Parser(prog="egeria-cts", description="Top-level clock trunk planner.")
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)
    check = commands.add_parser("check", help="extract and validate every input, write nothing")
    check.add_argument("config")
    build = commands.add_parser("build", help="extract, plan and write the change list and report")
    build.add_argument("config")
    build.add_argument("--out")
    build.add_argument("--no-refine", action="store_true", help="skip the OpenROAD refinement loop")
    plan = commands.add_parser("plan", help="plan from a problem file")
    plan.add_argument("problem")
    plan.add_argument("--out")
    plan.add_argument("--previous", help="edit the trunk of this full list, as eco does")
    rebalance = commands.add_parser("eco", help="edit an existing trunk after new partition views")
    rebalance.add_argument("config")
    rebalance.add_argument("--previous", required=True)
    rebalance.add_argument("--out")
    rebalance.add_argument("--no-refine", action="store_true", help="skip the OpenROAD refinement loop")
    return parser.parse_args(argv)


# ------------------------------------------------------------------
# helpers
# ------------------------------------------------------------------

def write_config(config, folder):
    path = os.path.join(folder, "config.json")
    with open(path, "w") as handle:
        json.dump(config.data, handle, indent=1)
        handle.write("\n")
    return path


def lag_windows(config):
    return {clock["name"]: clock["lag_window"] for clock in config.data["clock"] if "lag_window" in clock}


def load_problem(path, config=None):
    problem = problem_file.load(path, lag_windows(config) if config else None)
    if config is not None:
        known = {b.master for b in problem.buffers}
        for master in config.data["trunk"]["buffers"]:
            if master not in known:
                raise InputError(f"problem: configured trunk buffer {master} has no tables in the problem")
    return problem


def publish(staging, out, names):
    """Move finished files into the output folder, only once everything is written."""
    os.makedirs(out, exist_ok=True)
    for name in names:
        shutil.move(os.path.join(staging, name), os.path.join(out, name))
    for name in OPTIONAL:
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
        if os.path.exists(os.path.join(staging, name)):
            shutil.move(os.path.join(staging, name), os.path.join(out, name))


def summary(problem, plan):
    lines = [f"corners  slow {problem.slow}, fast {problem.fast}",
             f"modes    {', '.join(problem.modes)}"]
    for name in problem.order:
        clock = problem.clocks[name]
        kind = f"generated from {clock.generated.master}" if clock.generated else "source"
        periods = ", ".join(f"{m} {problem.period(m, name):g}" for m in problem.modes if problem.period(m, name))
        lines.append(f"clock    {name:<12} {len(clock.sinks):>3} sinks  root {clock.root.pin}  {kind}  periods {periods}")
    lines.append(f"buffers  {', '.join(b.master for b in problem.buffers)}")
    lines.append(f"rows     {len(problem.rows)} free intervals, {len(problem.instances)} instances, "
                 f"{len(problem.paths)} paths")
    if plan is not None:
        for name, clock_plan in plan.clocks.items():
            if clock_plan.unrouted:
                lines.append(f"warning  clock {name}: unrouted {', '.join(sorted(clock_plan.unrouted))}")
        for name, (level, message) in sorted(plan.held.items()):
            given = "setup crossings given up" if level == "setup" else "crossings given up, lag aimed low"
            lines.append(f"held     clock {name}: {given}, because {message}")
    return "\n".join(lines)


def extract_and_plan(config, staging, no_refine):
    """Problem, plan, schedule figures, refinement, bound and, from the flat schedule, its flat data."""
    config_json = write_config(config, staging)
    problem_path = os.path.join(staging, "problem.json")
    flow.extract(config_json, problem_path)
    problem = load_problem(problem_path, config)
    iterations = 0 if no_refine else problem.settings["iterations"]
    flat = None
    scratch = os.path.join(staging, "refine")
    if config.data["schedule"]["timing"] == "flat" and problem.settings["schedule_enable"]:
        plan, info, refinement, bound, flat, scratch = flat_schedule.run(config, config_json, problem, staging,
                                                                         iterations)
        boundary.write(os.path.join(staging, "boundary.json"), flat)
    elif iterations > 0:
        os.makedirs(scratch)
        plan, info, refinement, bound, _ = flow.refine(problem, config_json, scratch, iterations)
    else:
        plan, info = flow.make_plan(problem)
        refinement, bound = None, False
    if refinement is not None:
        last = len(refinement["iterations"])
        shutil.copy(os.path.join(scratch, f"refine_{last}.spef"), os.path.join(staging, "trunk.spef"))
        shutil.copy(os.path.join(scratch, f"timing_{last}.json"), os.path.join(staging, "trunk_timing.json"))
    return problem, plan, info, refinement, bound, flat


def flat_boundary(config, problem, plan, staging, flat):
    """Flat figures of the final plan's boundary paths, when timing.flat asks for them."""
    if flat is not None or not config.data["timing"]["flat"]:
        return flat
    return boundary.run(config, os.path.join(staging, "config.json"), problem, plan,
                        os.path.join(staging, "flat"), os.path.join(staging, "boundary.json"))


def check_inputs(config):
    configuration.check_files(config)
    configuration.check_flat(config)


def status_code(report):
    return 3 if report.data["status"] == "bound" else 0


# ------------------------------------------------------------------
# commands
# ------------------------------------------------------------------

def run_check(args):
    config = configuration.load(args.config)
    check_inputs(config)
    with tempfile.TemporaryDirectory(prefix="egeria-check-") as folder:
        config_json = write_config(config, folder)
        problem_path = os.path.join(folder, "problem.json")
        flow.extract(config_json, problem_path)
        problem = load_problem(problem_path, config)
        plan, _ = flow.make_plan(problem)
    print(summary(problem, plan))
    print("egeria-cts: check passed")
    return 0


def finish(problem, plan, info, staging, out, refinement=None, bound=False, flat=None):
    netlist = emit.Netlist(problem, plan)
    emit.write(os.path.join(staging, "changes.tcl"), problem, netlist)
    report = Report(problem, plan, netlist, info, refinement, bound, flat)
    report.write(os.path.join(staging, "report.json"), os.path.join(staging, "report.txt"))
    return report, netlist


def run_build(args):
    config = configuration.load(args.config)
    check_inputs(config)
    out = os.path.abspath(args.out or os.path.join(config.folder, "egeria-out"))
    with tempfile.TemporaryDirectory(prefix="egeria-build-") as staging:
        problem, plan, info, refinement, bound, flat = extract_and_plan(config, staging, args.no_refine)
        flat = flat_boundary(config, problem, plan, staging, flat)
        report, _ = finish(problem, plan, info, staging, out, refinement, bound, flat)
        publish(staging, out, CONFIG_OUTPUT + OUTPUTS)
    print(f"egeria-cts: wrote {out} ({report.data['status']})")
    return status_code(report)


def run_plan(args):
    source = os.path.abspath(args.problem)
    problem = load_problem(source)
    out = os.path.abspath(args.out or os.path.join(os.path.dirname(source), "egeria-out"))
    if args.previous:
        previous = eco.read(args.previous)
        eco.check(previous, problem)
        plan, eco_info = eco.make(problem, previous)
        with tempfile.TemporaryDirectory(prefix="egeria-plan-") as staging:
            report = finish_eco(problem, plan, eco_info, previous, staging, "model", None, False, None, (None, 1.0))
            publish(staging, out, OUTPUTS[1:] + ("changes_delta.tcl",))
        print(f"egeria-cts: wrote {out} ({report.data['status']})")
        return status_code(report)
    plan, info = flow.make_plan(problem)
    with tempfile.TemporaryDirectory(prefix="egeria-plan-") as staging:
        report, _ = finish(problem, plan, info, staging, out)
        publish(staging, out, OUTPUTS[1:])
    print(f"egeria-cts: wrote {out} ({report.data['status']})")
    return status_code(report)


def finish_eco(problem, plan, eco_info, previous, staging, timing, refinement, bound, flat, state):
    """Merged list, delta list and report of an eco, with the plan from scratch beside it."""
    corrections, slew_scale = state
    info = eco.schedule_info(problem, plan, timing)
    netlist = emit.Netlist(problem, plan, previous)
    emit.write(os.path.join(staging, "changes.tcl"), problem, netlist)
    scratch = Plan(problem, Model(problem, slew_scale), plan.offsets, corrections).run()
    scratch_info = eco.scratch_summary(problem, previous, scratch, lambda candidate, _: plan_checks(problem, candidate))
    group, delta = eco.report_group(problem, plan, previous, eco_info, netlist, scratch, scratch_info)
    eco.write_delta(os.path.join(staging, "changes_delta.tcl"), problem, netlist, previous, delta)
    report = Report(problem, plan, netlist, info, refinement, bound, flat, eco=group)
    report.write(os.path.join(staging, "report.json"), os.path.join(staging, "report.txt"))
    return report


def run_eco(args):
    config = configuration.load(args.config)
    check_inputs(config)
    previous = eco.read(args.previous)
    out = os.path.abspath(args.out or os.path.join(config.folder, "egeria-out"))
    with tempfile.TemporaryDirectory(prefix="egeria-eco-") as staging:
        config_json = write_config(config, staging)
        problem_path = os.path.join(staging, "problem.json")
        flow.extract(config_json, problem_path)
        problem = load_problem(problem_path, config)
        eco.check(previous, problem)
        eco.check_abstracts(config.data, problem)
        iterations = 0 if args.no_refine else problem.settings["iterations"]

        share = config.data["window"]["eco_target"]

        def make(corrections, slew_scale):
            return eco.make(problem, previous, corrections, slew_scale, share)

        def misses(plan):
            return eco.measured_misses(problem, plan)

        if iterations > 0:
            scratch = os.path.join(staging, "refine")
            os.makedirs(scratch)
            plan, eco_info, refinement, bound, state = flow.refine(problem, config_json, scratch, iterations,
                                                                   make=make, previous=previous, share=share,
                                                                   misses=misses)
            last = refinement["kept"]
            shutil.copy(os.path.join(scratch, f"refine_{last}.spef"), os.path.join(staging, "trunk.spef"))
            shutil.copy(os.path.join(scratch, f"timing_{last}.json"), os.path.join(staging, "trunk_timing.json"))
        else:
            plan, eco_info = make(None, 1.0)
            refinement, bound, state = None, False, (None, 1.0)
        flat = flat_boundary(config, problem, plan, staging, None)
        report = finish_eco(problem, plan, eco_info, previous, staging, config.data["schedule"]["timing"],
                            refinement, bound, flat, state)
        publish(staging, out, CONFIG_OUTPUT + OUTPUTS + ("changes_delta.tcl",))
    print(f"egeria-cts: wrote {out} ({report.data['status']})")
    return status_code(report)


def main(argv=None):
    try:
        args = arguments(sys.argv[1:] if argv is None else argv)
    except Usage as error:
        print(f"egeria-cts: error: command line: {error}", file=sys.stderr)
        return 2
    handlers = {"check": run_check, "build": run_build, "plan": run_plan, "eco": run_eco}
    try:
        return handlers[args.command](args)
    except InputError as error:
        print(f"egeria-cts: error: {error}", file=sys.stderr)
        return 2
    except KeyboardInterrupt:
        return 130
    except Exception:
        traceback.print_exc()
        print("egeria-cts: internal error, see the trace above", file=sys.stderr)
        return 1

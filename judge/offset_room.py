# ------------------------------------------------------------------
# offset_room.py: setup bought by offsets inside the clk_ctrl window
# ------------------------------------------------------------------
import argparse
import json
import os
import sys

import numpy


def read_records(path, kind):
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == kind:
                ends.setdefault(fields[4], []).append((fields[1], fields[2], float(fields[7])))
    if not ends:
        sys.exit(f"offset_room: no {kind} records in {path}")
    return ends


def weights(kind, derate, ratio):
    # An offset is nominal trunk delay, so it is derated like the rest of
    # the clock path: late on the setup launch and the hold capture.
    if kind == "setup":
        return 1.0 - derate, -(1.0 + derate)
    return -(1.0 + derate) * ratio, (1.0 - derate) * ratio


def paths_of(ends, names, capture_weight, launch_weight):
    # Slacks and offset coefficients of the paths that touch the names,
    # sorted by endpoint, with the index where each endpoint starts.
    slacks = []
    rows = []
    starts = []
    for end, paths in sorted(ends.items()):
        if not any(name in (launch, capture) for launch, capture, _ in paths for name in names):
            continue
        starts.append(len(slacks))
        for launch, capture, slack in paths:
            slacks.append(slack)
            rows.append([capture_weight * (capture == name) + launch_weight * (launch == name)
                         for name in names])
    return numpy.array(slacks), numpy.array(rows).T, numpy.array(starts)


def evaluate(ends, names, trials, capture_weight, launch_weight):
    slacks, rows, starts = paths_of(ends, names, capture_weight, launch_weight)
    moved = slacks + trials @ rows
    per_end = numpy.minimum.reduceat(moved, starts, axis=1)
    return moved.min(axis=1), numpy.where(per_end < 0, per_end, 0.0).sum(axis=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("judge", help="the run's judge folder (judge.json and sessions/)")
    parser.add_argument("--clock", default="clk_ctrl")
    parser.add_argument("--fixed", default="u_fe", help="instance held at its routed arrival")
    parser.add_argument("--window", type=float, default=50.0)
    parser.add_argument("--hold-margin", type=float, default=20.0)
    parser.add_argument("--ratio", type=float, default=0.77, help="FF offset per ps of SS offset")
    parser.add_argument("--derate", type=float, default=0.05)
    parser.add_argument("--step", type=float, default=0.5)
    arguments = parser.parse_args()
    derate = arguments.derate

    # Totals per sink
    with open(os.path.join(arguments.judge, "judge.json")) as handle:
        judge = json.load(handle)
    totals = {}
    for entry in judge["balance"]:
        if entry["clock"] == arguments.clock and entry["mode"] == "func":
            totals[(entry["corner"], entry["analysis"])] = {sink["instance"]: sink["total"]
                                                            for sink in entry["sinks"]}
    factors = {(corner, analysis): (arguments.ratio if corner == "fast" else 1.0)
               * (1.0 + derate if analysis == "late" else 1.0 - derate) for corner, analysis in totals}

    sessions = os.path.join(arguments.judge, "sessions")
    setup = read_records(os.path.join(sessions, "flat_func_slow.records"), "setup")
    hold = read_records(os.path.join(sessions, "flat_func_fast.records"), "hold")
    bypass = read_records(os.path.join(sessions, "flat_bypass_slow.records"), "setup")
    instances = sorted(totals[("slow", "late")])
    fixed = arguments.fixed
    setup_weights = weights("setup", derate, 1.0)
    hold_weights = weights("hold", derate, arguments.ratio)

    # Room inside the window, with the fixed instance kept the earliest
    low = {}
    high = {}
    for instance in instances:
        low[instance] = max((totals[key][fixed] - totals[key][instance]) / factors[key] for key in totals)
        high[instance] = min((totals[key][fixed] + arguments.window - totals[key][instance]) / factors[key]
                             for key in totals)

    # Grid over each channel with its ECC slice
    groups = {}
    for instance in instances:
        if instance != fixed:
            groups.setdefault(instance[-1], []).append(instance)
    searched = {}
    for key, names in sorted(groups.items()):
        axes = [arguments.step * numpy.arange(numpy.ceil(low[name] / arguments.step),
                                              numpy.floor(high[name] / arguments.step) + 1) for name in names]
        trials = numpy.stack([grid.ravel() for grid in numpy.meshgrid(*axes, indexing="ij")], axis=1)
        wns, tns = evaluate(setup, names, trials, *setup_weights)
        hold_wns, _ = evaluate(hold, names, trials, *hold_weights)
        searched[key] = (trials, wns, tns, hold_wns >= arguments.hold_margin)

    # Every group is held to the worst group's best WNS and then spends
    # its room on TNS, with the smallest move among equals.
    target = min(numpy.where(allowed, wns, -numpy.inf).max() for _, wns, _, allowed in searched.values())
    offsets = {}
    for key, names in sorted(groups.items()):
        trials, wns, tns, allowed = searched[key]
        rank = numpy.round(numpy.minimum(wns, target), 1) * 1e6 + numpy.round(tns, 1) * 1e2 \
            - numpy.abs(trials).sum(axis=1)
        offsets.update(zip(names, trials[int(numpy.argmax(numpy.where(allowed, rank, -numpy.inf)))]))

    # Results
    chosen = numpy.array([[offsets.get(name, 0.0) for name in instances]])
    zero = numpy.zeros_like(chosen)
    figures = {}
    for label, ends, weight in (("setup func ss", setup, setup_weights), ("setup bypass ss", bypass, setup_weights),
                                ("hold func ff", hold, hold_weights)):
        before = evaluate(ends, instances, zero, *weight)
        after = evaluate(ends, instances, chosen, *weight)
        figures[label] = (before[0][0], after[0][0], before[1][0], after[1][0])

    print(f"window {arguments.window}  hold margin {arguments.hold_margin}  FF ratio {arguments.ratio}  "
          f"derate {derate}")
    print(f"{'instance':10s} {'offset':>7s} {'low':>7s} {'high':>7s}")
    for instance in instances:
        print(f"{instance:10s} {offsets.get(instance, 0.0):7.1f} {low[instance]:7.1f} {high[instance]:7.1f}")
    for key in sorted(totals):
        moved = [totals[key][name] + factors[key] * offsets.get(name, 0.0) for name in instances]
        spread = max(totals[key].values()) - min(totals[key].values())
        print(f"spread {key[0]:5s} {key[1]:5s} {spread:7.1f} -> {max(moved) - min(moved):7.1f}")
    for label, (wns_before, wns_after, tns_before, tns_after) in figures.items():
        print(f"{label:16s} WNS {wns_before:7.1f} -> {wns_after:7.1f}   TNS {tns_before:8.1f} -> {tns_after:8.1f}")

    # A pair's two directions share one offset difference, so their sum
    # bounds the WNS of the pair whatever the offsets are.
    worst = {}
    for paths in setup.values():
        for launch, capture, slack in paths:
            worst[(launch, capture)] = min(worst.get((launch, capture), 1e9), slack)
    print(f"{'pair':16s} {'forward':>8s} {'reverse':>8s} {'best':>7s}  moved")
    for (launch, capture), forward in sorted(worst.items(), key=lambda item: item[1]):
        reverse = worst.get((capture, launch))
        if reverse is None or forward >= 0 or forward > reverse:
            continue
        # The capture moves later, or the launch earlier when the capture is held
        sign = 1.0 if capture == fixed else -1.0
        best = (forward + reverse) / 2 + sign * derate * (reverse - forward) / 2
        print(f"{launch + '>' + capture:16s} {forward:8.1f} {reverse:8.1f} {best:7.1f}  "
              f"{launch if capture == fixed else capture}")

if __name__ == "__main__":
    main()

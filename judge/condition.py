# ------------------------------------------------------------------
# condition.py: flat setup at SS, the floorplan condition
# ------------------------------------------------------------------
"""Usage: condition.py --run DIR --views DIR --work DIR"""

import argparse
import os
import sys

import judge

CORNER = "slow"
MODE = "func"


def main(argv):
    parser = argparse.ArgumentParser(description="flat setup at SS of one routed run")
    parser.add_argument("--run", required=True, help="a run's out folder: mc_chip.v, mc_chip_slow.spef, func.sdc")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args(argv)
    for name in ("run", "views", "work"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    netlist = judge.need(os.path.join(args.run, "mc_chip.v"), "top netlist")
    spef = judge.need(os.path.join(args.run, f"mc_chip_{CORNER}.spef"), "top SPEF")
    sdc = judge.need(os.path.join(args.run, f"{MODE}.sdc"), "functional SDC")
    modules, top_instances = judge.read_netlist(netlist)
    masters = sorted({cell for cell in top_instances.values() if os.path.isdir(os.path.join(args.views, cell))})
    if not masters:
        judge.fail(f"no instance of {netlist} has a views folder under {args.views}")

    cells = set(top_instances.values()) - set(masters)
    netlists, instance_spefs = [], []
    for master in masters:
        path = judge.need(os.path.join(args.views, master, f"{master}.v"), f"netlist of {master}")
        netlists.append(path)
        cells |= set(judge.read_netlist(path)[1].values())
    for name, cell in sorted(top_instances.items()):
        if cell in masters:
            instance_spefs += [name, judge.need(os.path.join(args.views, cell, f"{cell}_{CORNER}.spef"),
                                                f"SPEF of {cell}")]

    os.makedirs(args.work, exist_ok=True)
    settings = {
        "libraries": judge.kit_libraries(cells, "slow"),
        "netlists": netlists + [netlist],
        "design": "mc_chip",
        "spef": spef,
        "instance_spefs": instance_spefs,
        "sdc": sdc,
        "masters": masters,
    }
    session = judge.Session(f"flat_{MODE}_{CORNER}", "flat", "sta", settings, args.work)
    error = session.run(args.timeout)
    if error:
        judge.fail(error)
    records = judge.read_records(session.records)

    worst = {}
    for start_owner, end_owner, start, end, start_clock, end_clock, slack in records.get("setup", []):
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, start_owner, end_owner)
    if not worst:
        judge.fail("no inter-partition setup path was found")
    slacks = [item[0] for item in worst.values()]
    pairs = {}
    for slack, start_owner, end_owner in worst.values():
        key = f"{start_owner}>{end_owner}"
        pairs[key] = min(slack, pairs.get(key, slack))
    print(f"flat setup {MODE} {CORNER}: WNS {min(slacks):.1f} ps, "
          f"TNS {sum(s for s in slacks if s < 0):.1f} ps over {len(slacks)} endpoints")
    for key, slack in sorted(pairs.items(), key=lambda item: item[1])[:12]:
        print(f"  {key:16s} {slack:8.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except judge.JudgeError as error:
        sys.exit(f"condition: error: {error}")

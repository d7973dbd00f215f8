# Judge of the test chip

The judge measures one routed and extracted run of mc_chip against the
bars of the specification (section 10) and compares the tool's run with
the baseline. It reads only the files that a run leaves in
`build/top/SIZE/ARR/RUN/out/` and the partition views in
`build/views/SIZE/`, each in a fresh OpenSTA or OpenROAD process, and
writes `judge.json` and `judge.txt` to `build/judge/SIZE/ARR/RUN/`.

## 1 Running it

The make rules are in `judge/judge.mk`, which the top Makefile includes.
The targets are listed in the table below.

| Command | Action |
|---|---|
| `make judge SIZE=mini ARR=chip9 RUN=base` | judges one run (base, rerun or tool) |
| `make compare SIZE=mini ARR=chip9` | compares tool with base, and with rerun if it was judged |
| `make judge-signoff SIZE=mini ARR=chip9 RUN=base` | runs the signoff checks of the top into the judge's folder |
| `make judge-png SIZE=mini ARR=chip9 RUN=base` | draws the placement with the trunk, unless the run has a picture |
| `make judge-all SIZE=mini ARR=chip9` | judges all three runs and compares them |
| `make judge-test` | runs `python3 -m pytest tests/judge -q` on mini's outputs |

`judge-signoff` must run before `judge` for the other-checks bar,
because the judge copies the signoff figures into `judge.json`. The
judge of mini takes about a minute, and its tests about a minute and a
half. At most four sessions run side by side (`JUDGE_JOBS`), and each
session has a time-out of 30 minutes (`--timeout`).

## 2 Sessions

Every mode (func, bypass) is timed at every corner in a session of its
own, with propagated clocks and a derate of 0.95 early and 1.05 late on
cells and nets. The sessions are listed in the table below.

| Session | Reads | Gives |
|---|---|---|
| `top_MODE_CORNER` (sta) | top netlist and SPEF, partition models, mode SDC | sink arrivals and slews, trunk nets, slew and capacitance checks |
| `flat_MODE_CORNER` (sta) | top and partition netlists, top SPEF, each partition's SPEF by `read_spef -path` | inter-partition setup and hold, crossings inside partitions, register arrivals, cell area |
| `placement` (openroad) | final database | `check_placement` |

The insertion delay of a sink is read from its model's
`max_clock_tree_path` (late) or `min_clock_tree_path` (early) rise table
at the slew that arrives at the pin. The trunk is every net between a
sink and its root, found by walking up through buffers and inverters.
For the tool's run every net named `egeria_*` is added.

## 3 Signoff of the top

The other checks come from two signoff runs on the same run folder.
`signoff/mc_chip.toml` judges layout and timing at SS and FF with the
partitions as macros, and `signoff/mc_chip_logic.toml` adds a typical
corner, for which the partitions' slow models stand in, because the
macro and logic checks read pins and cell functions there. Open items are listed in
`signoff/pending`. The checks are listed in the table below.

| Check | Run | Note |
|---|---|---|
| placement, grid, routing, drc, lvs | yes | drc takes about half an hour on mini (71 windows); a rerun whose layout equals the baseline's (`same_layout.py`, GDS dates cleared) skips drc and lvs and says so in `same_as_base.txt` |
| macros | yes | from `mc_chip_logic.toml`; signoff elaborates each partition at its default parameters, so it fails at mini and on chip11's front end (NCH 5), where `make macro-ports` compares the LEF with the RTL under the hardening parameters |
| antenna | N/A | ASAP7 has no antenna rules |
| corners, parasitics, electrical, sdc, constrained, exceptions, slack | yes | models as given, not flat |
| clocks | yes | its slew item needs a typical corner, which the views lack |
| equiv, structure, size, crossings | yes | from `mc_chip_logic.toml` |
| rtl | no | signoff elaborates mc_chip at its default parameters, so at mini it compares the full chip's RTL; not tried at full size |
| design, bench, coverage, mutants, gatesim, power, ir | no | the smoke testbench sets the size by a parameter and prints no BENCH PASS line, so design.json names no bench and there is no workload |
| levels | no | the partitions have no signoff runs of their own |
| frozen, rebuilt, goals, faults, record, lock | no | nothing of the top is frozen, committed as a view or recorded |

## 4 Exit status

`judge.py` exits 0 when every figure was measured, even if a bar fails,
and 2 when an input is missing, a report does not parse, a session
fails or times out, or a constraint or parasitic file gives a warning.
No `judge.json` is left behind in that case. `compare.py` exits 0 when
every bar passes, 1 when one fails and 2 when a judge file is unusable.

## 5 Reading of the bars

The limits are those of the specification (sections 10.2 and 11.2).
The judge applies them as follows.

* Balance and lag are judged in both analyses, late arrivals with the
  max table and early arrivals with the min table.
* Hold counts both directions between a divided clock and its master
  inside a partition.
* The other-checks bar allows the tool, for each signoff check, the
  baseline's failing items plus the difference between baseline and
  rerun. Without a rerun no difference is allowed.

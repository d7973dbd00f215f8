# egeria-cts

egeria-cts builds the top-level clock trunks of a partitioned ASAP7 chip
at the clock-tree step of the top-level flow, after the partitions are
placed and hardened. For every clock it balances the top-level arrival
at each partition clock pin plus that partition's own insertion delay,
at the slow (SS) and fast (FF) corners and in every mode at once. It
writes a replayable Tcl change list of trunk buffers and routing guides,
and a report that gives a reason for every pin it left outside the
window. The specification is `doc/spec.rst`, and the review findings
with the test or run that covers each are in `doc/design_review.rst`.

The repository also holds the test chip, a nine-partition memory
controller written as parameterized SystemVerilog, its partition and
top-level flows on OpenROAD-flow-scripts, and the judge that measures
the bars on the routed chip.

## Use

The tool has two halves. A Tcl extractor runs inside OpenROAD and writes
the planning problem as JSON, and a planner in Python 3.11 (standard
library and NumPy) writes the change list and the report from it.

```
bin/egeria-cts check CONFIG            # read and validate every input, plan nothing
bin/egeria-cts build CONFIG --out DIR  # extract, plan, refine against OpenSTA, write
bin/egeria-cts plan PROBLEM --out DIR  # plan from an extracted problem, no OpenROAD
bin/egeria-cts eco CONFIG --previous CHANGES
```

The change list is replayed in the top flow's pre-tree hook after
`egeria_cts/tcl/replay.tcl`, which checks the list's fingerprint against
the database before it edits anything.

The repository is laid out as in the table below.

| Folder | Contents |
|---|---|
| `egeria_cts/`, `bin/` | the planner and its command line |
| `egeria_cts/tcl/` | extractor, fingerprint, replay library, refinement timer, post-route trunk check |
| `tests/cases/rtl/`, `tests/cases/tb/` | test chip RTL and its Verilator smoke testbench |
| `flow/partition/`, `flow/top/` | ORFS flows of the three partitions and of the chip top |
| `judge/`, `signoff/` | bar measurement on the routed chip, and the signoff configuration of the top |
| `tests/` | unit, constraints, view, judge and mock-top tests, and the planted-fault table |
| `runs/` | records of the runs that decided something |

## Tests

The test command is `make ci`, which `.ci/run` calls after installing
pytest. It runs two groups side by side and prints each one's output
when it ends:

- the quick checks: the smoke testbench of the test chip at both
  parameter sets (`bash tests/cases/tb/run.sh`), the planner's unit
  tests (`python3 -m pytest tests/unit -q`), the flow tests
  (`python3 -m pytest tests/flow -q`), the OpenROAD side on its mock top
  (`python3 tests/cases/mock/run_mock.py`) and the planted-fault
  campaign (`python3 tests/faults/run.py`);
- mini end to end (`make mini-ci`): the three mini partitions, the
  baseline and the tool's run of mini's top, signoff and the judge on
  both in fresh processes, the comparison, and the trunk check on both
  runs.

From a clean clone with an empty HOME, `.ci/run` passed in 2,132 s (35.5
minutes) on this machine at commit 9dcdec6, mini's three partitions and
two top runs taking most of it.

Mini is not a bar. A bar that mini's comparison fails is printed and
does not stop CI, while a judge, comparison or trunk check that cannot
run does. CI leaves out mini's rerun, its calibration test and
signoff's drc, which took 39 minutes on mini's top alone; `make chip
SIZE=mini` runs them.

Full-size results are make targets outside CI. `make chip
SIZE=mini|full` runs one size end to end from committed files
(partitions, baseline, rerun, the tool's plan and run, the judge of all
three with the comparison, the trunk check on both runs and the
calibration test), and `make results` runs both sizes. The steps are
also targets of their own: `make parts`, `make top-base`, `make
top-rerun`, `make top-egeria`, `make top-trunk-check`, `make judge-all`
(with `ARR=chip9 SIZE=...`). `judge/condition.py` times one routed run's
inter-partition setup at SS flat, the floorplan condition of the
specification (section 10.3). The view tests (`tests/views`), the
judge's tests (`tests/judge`) and the calibration test
(`tests/calibration`) read those outputs.

## Status

The status of each deliverable is listed in the table below. A figure
names the commit and run it comes from, and each run has its record in
`runs/`.

| Item | State | Figure and source |
|---|---|---|
| Specification and review table | written | `doc/spec.rst`, `doc/design_review.rst`; lag window per size (section 11.2, `runs/lag-window.md`) |
| Test chip RTL, full and mini | built | smoke testbench 12,001 checks pass (CI trial at commit 9dcdec6) |
| Partitions, both sizes | hardened a third time, pins facing their neighbours | close at SS and FF at both sizes; view tests 15 of 15 pass at each size (`runs/partitions.md`, section 11) |
| Planner, extractor, replay, refinement, trunk check | built | times with the bars' 5% derate (commit 65a13f4); trunk nets carry a double-spacing rule (commit 73b8db0); unit tests 87, flow tests 28 and mock top 28 pass |
| Fault campaign | passes | 5 caught, 3 shown equivalent, 1 pending (CI trial at commit 9dcdec6, `runs/ci-and-faults.md`) |
| chip9: baseline, rerun | routed, judged, frozen | flat setup between partitions at SS -51.2 ps, inside the condition's -50 to -100 ps; rerun bit for bit equal to the baseline (commit ea3b899, `runs/chip9.md`) |
| chip9: tool run | routed and judged; balance, lag, trunk and area pass; hold, setup and other checks fail | clk_ctrl spread at SS 147.1 ps stock, 25.3 ps tool (window 50); flat setup -51.2 and -77.8 ps; hold inside the channels 40 and 9 failing endpoints; `egeria-cts build` 104 s (commit a402c13, `runs/chip9.md`) |
| Mini: baseline and tool run | routed and judged; every bar but setup passes | clk_ctrl spread at SS 55.2 ps stock, 26.2 ps tool; flat setup +128.1 and +111.6 ps (commit a402c13, `runs/mini-tool.md`, section 6) |
| Trunk check on a routed chip | runs | chip9: tool run matches the list, 77 mismatches on the stock trunk; mini: 4 short or long nets flagged on the tool run |
| Calibration test (review finding R8) | fails | mini: 20 of 43 stages at SS outside 5%; chip9: 16 of 48 |

On chip9 the tool brings the clk_ctrl spread from 147 ps to 25 ps and
the clk_div lag inside its window at every channel, where the stock
tree misses both. It fails the setup bar, because the stock tree's
skew happens to favour the worst paths from the front end, and it
leaves 9 hold failures inside one channel, for the causes in the known
issues below.

## Known issues

The list below holds every missed target, failing or missing test and
part not yet built, each with its reason.

1. Setup between partitions on chip9 is 26.6 ps worse than the
   baseline's (-77.8 against -51.2 ps flat at SS, TNS -1,645.9 against
   -259.7 ps), and 16.5 ps worse on mini (+111.6 against +128.1 ps).
   Every failing path runs from u_fe to a channel, and the stock tree
   clocked u_fe 37 to 88 ps ahead of the channels. The schedule may
   spend only the planning target (20 ps of the 50 ps window) on
   offsets, and on chip9 it saw the paths at -36.5 ps on the placed
   database against -77.8 ps flat after routing. Of the 82.6 ps by which
   it misjudged u_fe to u_ch1, about 36 ps come from two defects of the
   extractor that are not yet mended: it reads the models' insertion at
   the placed clock net's slew, and a capture partition's internal
   derate hides inside its model's setup arc (runs/chip9.md, section 4);
   the rest is trunk and view accuracy. Three attempts have
   been made (trunk-layer estimate of signal wires; the platform's
   signal wire and the derate; the spacing rule, which made mini's
   offset survive routing); the bar stays missed with the best figure
   above.
2. Hold inside u_ch2 at FF: 9 clk_ctrl to clk_div paths fail by up to
   7.2 ps on chip9's tool run (40 paths by up to 20.7 ps on the
   baseline). u_ch2's lag came out 19 ps over plan, and a crossing
   inside a channel sees the derate on both clocks' whole latency,
   which the channels' hardening did not allow for (test chip
   specification, section 11.2). The tool aims at the middle of the
   derated window and does not yet narrow it for that effect.
3. The signoff check slack has one more failing item on chip9's tool
   run than on the baseline: u_fe/div_phase to its pad misses setup in
   bypass mode at SS by 24.3 ps, because the tool's common target
   clocks u_fe 84 ps later than the stock tree did and the pad budget
   counts from an ideal clock (item 8).
4. The calibration test fails (review finding R8 stays open). After the
   spacing rule and a refit of the wire figures, 20 of 43 stages on
   mini and 16 of 48 on chip9 differ from the routed chip by more than
   5% at SS, most of them 5% to 9% fast in the plan. A fit on mini's
   latest run agrees with the configured wire figures within 6%, so the
   rest lies in the stage model.
5. The trunk check flags nets on mini's tool run: three short nets 15%
   to 20% shorter than their corridors and one 17% longer. On chip9's
   tool run it flags none. In CI a mismatch on the tool's run is
   printed and does not stop the run.
6. The topology is deferred-merge embedding, as the plan asks. A root-
   grown tree tried during development predicted clk_ctrl arrivals about
   100 to 120 ps earlier on both sizes (planner figures only).
7. DRC was not run on chip9's top (klayout's windowed deck took over half
   an hour on mini's much smaller die), nor in CI.
8. The signoff checks sdc, constrained and exceptions fail on every run
   of both sizes, because the specification gives no figures for
   uncertainty, driving cell and load, no reset crossing bound is set at
   u_fe, and the top's DRAM and reset pins are budgeted against ideal
   clocks at the pads. The same budgets make the top add about 2,600
   hold buffers on chip9 on the DRAM inputs and leave rst_div_n into
   u_ch2 84 ps short of setup; the flow raises the resizer's buffer cap
   for it. rtl, bench, gatesim, coverage, mutants, power, ir and levels
   do not run under signoff (judge/README.md).
9. IR drop inside the partitions is above the 2% share of section 11.3:
   2.67% on the full mc_ecc and up to 2.46% on the mini masters. DRC and
   LVS of the partitions were not run. Fast-corner hold ends at 7.0 ps on
   the full front end and 7.5 ps on the full mc_ecc, and at 3.9 ps on the
   mini front end, under the partition flow's 10 ps margin.
10. The front end's clk_div output stage saves less than planned: the
    folded INVx4 loads the divider's QN with 3.1 fF. A smaller inverter
    was not tried.
11. No mock case has a trunk driven by a port end to end. The unit tests
    (tests/unit/test_port_root.py) cover the planner's side, the mock
    checks that a port net of a list gets the spacing rule, and a delta
    list with a port root is not tested.
12. The planner's balance loop does not settle on its own. It keeps its
    best state, and its outcome depends on a tie-break (planted fault P4,
    on the pending list) that no test can see.
13. `eco` replans from scratch instead of reusing the previous topology.
    The second release's arrangements (chip11, chip9-ecc2) are not built.
14. Refinement gives exactly zero wire delay on some mock nets into the
    partitions' pins, which reads those stages 2 to 4 ps low.
15. The fakeram7 Verilog models of the kit OR the write data into the
    stored word. The smoke testbench patches a run-time copy to a plain
    write, and stops if it cannot find the statement.
16. masters.mk's LAG_WINDOW line is read by three parsers
    (flow/top/egeria_config.py, judge/judge.py, tests/views), and
    flow/top/post_cts.tcl repeats ORFS's repair sequence to pass one
    option.
17. CI takes 35.5 minutes, against its 20-minute aim, because mini's
    partitions and two top runs are routed in it (mini's detailed
    routing alone takes several minutes a run).
18. No release run from a clean checkout (`make results`) has been made
    on the current commits; the chip9 and mini runs above were made in
    the working build folder, with the stages that their inputs left
    standing.

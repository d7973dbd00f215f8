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
The user's guide for running the tool is `doc/user_guide.rst`.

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
| Partitions, both sizes | hardened a third time, pins facing their neighbours; views written again with the derate inside their check arcs | close at SS and FF at both sizes; view tests 18 of 18 pass at each size, model against flat within 0.27 ps (commit 3d3716f, `runs/partitions.md`, section 12) |
| Planner, extractor, replay, refinement, trunk check | built | times with the bars' 5% derate (commit 65a13f4); trunk nets carry a double-spacing rule (commit 73b8db0); unit tests 87, flow tests 28 and mock top 28 pass |
| Fault campaign | passes | 5 caught, 3 shown equivalent, 1 pending (CI trial at commit 9dcdec6, `runs/ci-and-faults.md`) |
| Top constraints | sign-off uncertainty, derate, drivers, loads, pad-clock budgets, reset bounds | signoff sdc and constrained pass on chip9's baseline; exceptions open on the clock groups that flat timing alone needs (commit 5a342df) |
| chip9: baseline, rerun | built again under the new constraints and views, judged, frozen | flat setup between partitions at SS -74.4 ps (TNS -813.1), inside the condition's -50 to -100 ps; rerun bit for bit equal; DRC passes in 3,781 s (commit 372e87a, `runs/chip9.md`, section 5) |
| chip9: tool run on the new baseline | routed and judged; balance, lag, hold (between partitions and inside the channels), trunk, other checks and area pass; setup fails | clk_ctrl spread at SS 140.0 ps stock, 23.6 ps tool; hold inside the channels 65 failing stock, 0 tool; flat setup -74.4 and -124.2 ps (commit e2c84e3, `runs/chip9.md`, section 6) |
| chip9: tool run on the superseded baseline | routed and judged; balance, lag, trunk and area pass; hold, setup and other checks fail | clk_ctrl spread at SS 147.1 ps stock, 25.3 ps tool (window 50); flat setup -51.2 and -77.8 ps; hold inside the channels 40 and 9 failing endpoints; `egeria-cts build` 104 s (commit a402c13, `runs/chip9.md`) |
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

1. Setup between partitions on chip9's new baseline: the tool's run is
   49.8 ps worse (-124.2 against -74.4 ps flat at SS, TNS -3,838.0
   against -813.1). The stock tree clocks u_fe early against the
   channels, which the failing u_fe to channel paths need, and the
   tool's schedule kept zero offsets. Its plan also gave up the setup
   crossings inside the channels, because no clk_div lag meets them and
   the hold crossings together under the derate and the top's
   uncertainty (the channels were hardened against a window that allowed
   for neither); they end 8.9 ps short at SS, against 108.3 ps on the
   baseline. The run's planner aimed the lag low on its first balance
   pass only (mended in 372e87a, not rerun). Other checks pass against
   the rerun (slack 6, 6 and 4 failing items); DRC was not run on the
   tool's run.
2. Timing the paths across partition boundaries through the partitions'
   netlists and parasitics, and putting the paths to chip ports in the
   schedule, is reviewed (doc/design_review.rst, section 4, nine
   findings) but not built.
3. The new baseline's DRAM inputs need 4,934 hold buffers, because their
   budgets count from the pad clock and the chip has no forwarded DRAM
   clock; div_phase misses its pad budget by 197 ps at SS in both runs
   for the same reason, and 7 DRAM inputs still miss hold at FF.

4. Setup between partitions on the superseded chip9 baseline: the tool's
   run was 26.6 ps worse (-77.8 against -51.2 ps flat at SS). Three
   attempts worked on wire figures; since then the extractor's slew
   defect was mended, the views now agree with flat timing within 0.27
   ps, and the planning target follows the measured growth (0.55 of the
   window). The bar on the new baseline (-74.4 ps) awaits the tool run's
   judge.
5. Hold inside the channels: the new baseline fails 65 clk_ctrl to clk_div
   endpoints at FF (-28.7 ps). The tool's planner now narrows the lag to
   what each channel's crossings allow (with the common-path credit),
   and gives the setup crossings up where no lag meets both; the routed
   result is not yet judged.
6. The signoff check slack has one more failing item on chip9's tool
   run than on the baseline: u_fe/div_phase to its pad misses setup in
   bypass mode at SS by 24.3 ps, because the tool's common target
   clocks u_fe 84 ps later than the stock tree did and the pad budget
   counts from an ideal clock (item 8).
7. The calibration test fails (review finding R8 stays open). After the
   spacing rule and a refit of the wire figures, 20 of 43 stages on
   mini and 16 of 48 on chip9 differ from the routed chip by more than
   5% at SS, most of them 5% to 9% fast in the plan. A fit on mini's
   latest run agrees with the configured wire figures within 6%, so the
   rest lies in the stage model.
8. The trunk check flags nets on mini's tool run: three short nets 15%
   to 20% shorter than their corridors and one 17% longer. On chip9's
   tool run it flags none. In CI a mismatch on the tool's run is
   printed and does not stop the run.
9. The topology is deferred-merge embedding, as the plan asks. A root-
   grown tree tried during development predicted clk_ctrl arrivals about
   100 to 120 ps earlier on both sizes (planner figures only).
10. DRC ran on chip9's new baseline only (passes, 3,781 s); not on the
    rerun (identical layout), not on the tool's run yet, and not in CI.
11. signoff's exceptions check stays open on both modes' clock groups
    between clk_host and clk_ctrl, which cut the front end's asynchronous
    crossings that only flat timing contains (signoff/pending); sdc and
    constrained pass. rtl, bench, gatesim, coverage, mutants, power, ir and
    levels do not run under signoff (judge/README.md).
12. IR drop inside the partitions is above the 2% share of section 11.3:
   2.67% on the full mc_ecc and up to 2.46% on the mini masters. DRC and
   LVS of the partitions were not run. Fast-corner hold ends at 7.0 ps on
   the full front end and 7.5 ps on the full mc_ecc, and at 3.9 ps on the
   mini front end, under the partition flow's 10 ps margin.
13. The front end's clk_div output stage saves less than planned: the
    folded INVx4 loads the divider's QN with 3.1 fF. A smaller inverter
    was not tried.
14. No mock case has a trunk driven by a port end to end. The unit tests
    (tests/unit/test_port_root.py) cover the planner's side, the mock
    checks that a port net of a list gets the spacing rule, and a delta
    list with a port root is not tested.
15. The planner's balance loop still ends most runs on its 5-pass stall
    and keeps its best state. The chain choice now follows a written score
    with a keep rule, and the planted fault P4 is caught by
    tests/unit/test_chain_choice.py (shown by hand, not yet in a campaign
    run).
16. `eco` replans from scratch instead of reusing the previous topology.
    The second release's arrangements (chip11, chip9-ecc2) are not built.
17. Refinement gives exactly zero wire delay on some mock nets into the
    partitions' pins, which reads those stages 2 to 4 ps low.
18. The fakeram7 Verilog models of the kit OR the write data into the
    stored word. The smoke testbench patches a run-time copy to a plain
    write, and stops if it cannot find the statement.
19. masters.mk's LAG_WINDOW line is read by three parsers
    (flow/top/egeria_config.py, judge/judge.py, tests/views), and
    flow/top/post_cts.tcl repeats ORFS's repair sequence to pass one
    option.
20. CI took 35.5 minutes against its 20-minute aim. Mini's top now
    routes on a lighter worker grid, which cut a copy of mini's baseline
    route to a third of its CPU time; no CI trial has been run since, and
    the views rewrite and the new constraints (more hold buffers) change
    the time again.
21. No release run from a clean checkout (`make results`) has been made
    on the current commits; the chip9 and mini runs above were made in
    the working build folder, with the stages that their inputs left
    standing.
22. doc/spec.rst section 6.1's error table and doc/spec_bars.rst section
    10.4's table do not parse with docutils; the user's guide figures for
    mini predate the new constraints and were not rerun.

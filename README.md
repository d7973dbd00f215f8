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
pytest. It runs the following, in 13 to 20 minutes on this machine:

- the smoke testbench of the test chip at both parameter sets
  (`bash tests/cases/tb/run.sh`),
- the planner's unit tests (`python3 -m pytest tests/unit -q`),
- the flow tests: the top-level SDC, the tool's configuration and the
  lag window's source (`python3 -m pytest tests/flow -q`),
- the OpenROAD side on its mock top (`python3 tests/cases/mock/run_mock.py`),
- the planted-fault campaign (`python3 tests/faults/run.py`).

Full-size and mini results are make targets outside CI. `make chip
SIZE=mini|full` runs one size end to end from committed files
(partitions, baseline, rerun, the tool's plan and run, the judge of all
three with the comparison, the trunk check on both runs and the
calibration test), and `make results` runs both sizes. The steps are
also targets of their own: `make parts`, `make top-base`, `make
top-rerun`, `make top-egeria`, `make top-trunk-check`, `make judge-all`
(with `ARR=chip9 SIZE=...`). The view tests (`tests/views`), the judge's
tests (`tests/judge`) and the calibration test (`tests/calibration`)
read those outputs.

## Status

The status of each deliverable is listed in the table below. A figure
names the commit and run it comes from, and each run has its record in
`runs/`.

| Item | State | Figure and source |
|---|---|---|
| Specification and review table | written | `doc/spec.rst`, `doc/design_review.rst`; lag window derived per size from measured terms (section 11.2, `runs/lag-window.md`) |
| Test chip RTL, full and mini | built | mc_related_fifo registers the other side's pointer (commit dcce426); smoke testbench 12,001 checks pass |
| Planner, extractor, replay, refinement, trunk check | built | unit tests 69, flow tests 28, mock top 24 pass (CI trial, `runs/ci-and-faults.md`); 8 more unit tests on port-driven trunks pass (77 in all, commit after that trial) |
| Fault campaign | passes | 5 caught, 3 shown equivalent, 1 pending (same trial) |
| Partitions, both sizes | hardened twice | the second hardening closes the channels across the per-size lag window at each corner (`runs/partitions.md`, section 10) |
| Mini: baseline and tool run | routed and judged, every bar passes | clk_ctrl spread at SS 61.3 ps stock, 17.7 ps tool (window 50); flat setup between partitions +91.8 and +104.4 ps; trunk slew 185.3 and 83.3 ps; `egeria-cts build` 49 s (commits 833e7b9 and 29cf009, `runs/mini-tool.md`) |
| chip9: baseline, rerun and tool run | routed and judged; balance, trunk and area pass, lag, hold, setup and one other check fail | clk_ctrl spread at SS 204.7 ps stock, 22.9 ps tool; flat setup between partitions -192.9 and -232.3 ps; 130 hold failures inside channels with the tool (45 stock); rerun bit for bit equal to the baseline; `egeria-cts build` 224 s (same commits, `runs/chip9.md`) |
| Trunk check on a routed chip | runs | fails on both stock trunks (65 and 83 mismatches); flags 3 nets on each tool run (`runs/mini-tool.md`, `runs/chip9.md`) |
| Calibration test (review finding R8) | fails | 9 of 42 stages at SS and 17 of 42 at FF outside 5% on mini (`runs/mini-tool.md`) |

On chip9 the tool meets the balance bar that the stock tree misses by a
factor of four, and it fails the lag, hold and setup bars and the
signoff check slack against the baseline, for the causes in the known
issues below. chip9's floorplan does not meet the specification's
condition, so it is not frozen.

## Known issues

The list below holds every missed target, failing or missing test and
part not yet built, each with its reason.

1. Lag and hold on chip9. The judge reads the clk_div lag at u_ch2 and
   u_ch3 up to 507 ps at SS and 289 ps at FF, above the windows' 500 and
   280 ps, and 130 clk_ctrl to clk_div hold paths inside u_ch0, u_ch2 and
   u_ch3 fail at FF by up to 28 ps. The tool planned 413 to 422 and 230
   to 238 ps. The judge's 5% early and late derate adds about 35 ps of
   lag at FF on those clock latencies, which the window's derivation
   (section 11.2) leaves out, and u_ch2 and u_ch3 come out 45 ps later in
   lag than planned. The window must take the derate in, and the planner
   must aim the lag with it.
2. Setup between partitions on chip9 is 39 ps worse than the baseline's
   (-232.3 against -192.9 ps, flat), and the signoff check slack has one
   more failing item. The stock tree's 167 ps of pin skew gives u_ch0 a
   late clock that the worst front-end-to-channel paths need. The tool's
   schedule saw those paths at +44.7 ps, because the extractor times
   signal wires with the trunk layer's resistance and capacitance, and
   it moved no clock. The schedule can in any case move a clock only
   within the balance window.
3. chip9's floorplan misses the condition of section 10.3: the
   baseline's inter-partition setup WNS at SS is -25.4 ps in the flow's
   report and -192.9 ps in the judge's flat timing, against -50 to -100
   ps. chip9's sources and settings are therefore not frozen, and no
   second floorplan was tried.
4. The calibration test fails (review finding R8 stays open). With the
   wire figures fitted to extraction, 9 of 42 stages at SS and 17 of 42 at
   FF differ from the routed chip by more than 5%, the plan up to 17%
   fast. The FF error does not come from the wires, which have one RC set.
5. The trunk check flags three nets on each tool run: short nets whose
   route is 2 to 4 um shorter than the corridor (over the 10% rule), and
   on chip9 one net with 74 um on M4. The guides are applied after global
   routing, and the detailed router still strays off their layers in
   places.
6. The topology is deferred-merge embedding, as the plan asks. A root-
   grown tree tried during development predicted clk_ctrl arrivals about
   100 to 120 ps earlier on both sizes (planner figures only), because the
   merge pairs the far channels in a column that the root reaches only
   round a blockage.
7. Mini is not in CI, so neither is the tool end to end on mini with
   its judge. Mini's partitions take about 20 minutes and each top run
   10 to 30 minutes on this machine, against CI's 20-minute aim, so mini
   runs as `make chip SIZE=mini` outside CI, with the view, judge and
   calibration tests.
8. DRC was not run on chip9's top (klayout's windowed deck took over half
   an hour on mini's much smaller die); it passes on both mini runs.
9. The signoff checks sdc, constrained, exceptions and electrical fail
   on every run of both sizes, because the specification gives no
   figures for uncertainty, driving cell and load, no reset crossing
   bound is set at u_fe, and the top's DRAM and reset pins are budgeted
   against ideal clocks at the pads. The same budgets make the top add
   about 2,550 hold buffers on chip9 (420 on mini) on the DRAM inputs and
   leave div_phase and u_ch2/rst_div_n about 200 ps short of setup; the
   flow raises the resizer's buffer cap for it. rtl, bench, gatesim,
   coverage, mutants, power, ir and levels do not run under signoff
   (judge/README.md), and macros is open on mini because signoff
   elaborates the RTL at its default parameters.
10. IR drop inside the partitions is above the 2% share of section 11.3:
    2.73% on the full mc_ecc and up to 2.46% on the mini masters. DRC and
    LVS of the partitions were not run. Fast-corner hold of the full
    front end ends at 6.0 ps, under the partition flow's 10 ps margin.
11. The front end's clk_div output stage saves less than planned: the
    folded INVx4 loads the divider's QN with 3.1 fF, so the arc fell only
    from 202 to 183 ps at SS. A smaller inverter was not tried.
12. `make parts` was run again at both sizes with the committed tree
    hook, after the views in use had come from runs whose hook differed
    only in the front end's divider lines. It rebuilt mc_channel and
    mc_ecc from the tree step and wrote the same Liberty, LEF and netlist
    files bit for bit at both sizes, so the tops' inputs stand.
13. No mock case has a trunk driven by a port, the case that made the
    judge stop on chip9 until the list kept the port's net name. The unit
    tests (tests/unit/test_port_root.py) cover the planner's side only,
    and a delta list with a port root is not tested at all.
14. The planner's balance loop does not settle on its own. It keeps its
    best state, and its outcome depends on a tie-break (planted fault P4,
    on the pending list) that no test can see. The chip9 build ended at
    its refinement bound (status `bound`).
15. `eco` replans from scratch instead of reusing the previous topology.
    The second release's arrangements (chip11, chip9-ecc2) are not built.
16. Refinement gives exactly zero wire delay on some mock nets into the
    partitions' pins, which reads those stages 2 to 4 ps low.
17. The fakeram7 Verilog models of the kit OR the write data into the
    stored word. The smoke testbench patches a run-time copy to a plain
    write, and stops if it cannot find the statement.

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
pytest. It runs the following, in about 20 minutes on this machine:

- the smoke testbench of the test chip at both parameter sets
  (`bash tests/cases/tb/run.sh`),
- the planner's unit tests (`python3 -m pytest tests/unit -q`),
- the constraints test of the top-level SDC (`python3 -m pytest tests/flow -q`),
- the OpenROAD side on its mock top (`python3 tests/cases/mock/run_mock.py`),
- the planted-fault campaign (`python3 tests/faults/run.py`).

Full-size and mini runs are make targets outside CI: `make parts
SIZE=mini|full`, `make top-base`, `make top-rerun`, `make top-tool`
(with `ARR=chip9 SIZE=...`), and `make judge-all ARR=chip9 SIZE=...`.

## Status

The status of each deliverable is listed in the table below. A figure
names the commit and run it comes from, and each run has its record in
`runs/`.

| Item | State | Figure and source |
|---|---|---|
| Specification and review table | written | `doc/spec.rst`, `doc/design_review.rst` |
| Test chip RTL, full and mini | built | ORFS synthesis: mc_frontend 17,727, mc_ecc 12,785, mc_channel 15,281 cells at full size (commit cbb0574) |
| Smoke testbench | passes | 12,000 checks at both parameter sets (CI trial, `runs/ci-and-faults.md`) |
| Planner | built | 50 unit tests pass (CI trial); chip-like unit case predicts 4.5/12.3 ps clk_ctrl spread at SS/FF against a 20 ps target |
| Extractor, replay, refinement timer, trunk check | built | mock top: 24 checks pass (CI trial) |
| Fault campaign | passes | 5 caught, 3 shown equivalent, 1 pending (`runs/ci-and-faults.md`) |
| Mini partitions and views | built | `runs/partitions.md` |
| Mini baseline, stock tree | routed and judged | clk_ctrl spread 59.2 ps at SS against a 50 ps window, worst trunk slew 171.5 ps (`runs/mini-chip9.md`, rerun) |
| Tool on mini | stopped at check | lag window unreachable: 312.6 ps against 240 ps (`runs/mini-chip9.md`) |
| Full-size partitions and views | built | close setup and hold at SS and FF (worst SS setup +24.2 ps on mc_channel, worst FF hold +5.5 ps on mc_frontend); view tests 12 passed (`runs/partitions.md`) |
| chip9 baseline, rerun and tool run | not run | needs the full-size views |

No bar of the requirements has been measured on chip9, so none is met
yet.

## Known issues

The list below holds every missed target, failing or missing test and
part not yet built, each with its reason.

1. The clk_div lag window of the specification (section 11.2) cannot be
   met. It was centred on a 150 ps estimate of the front end's
   generation delay, and the hardened front end measures 174 to 219 ps
   at SS. On mini the smallest reachable lag is 312.6 ps at u_ch1
   against the window's 240 ps, and the stock tree gives 257 to 308 ps.
   The window must be derived again from the measured arc, and the
   channels hardened against it. Until then `egeria-cts check` stops on
   mini and chip9, as it should.
2. The tool has not run end to end on mini or chip9. No planned trunk
   has been routed, so the calibration test of trunk delay against
   extraction (review finding R8) does not exist yet.
3. chip9's baseline, its rerun and the tool's run have not been built,
   because the full-size partitions were only hardened at the end of the
   session, and their frozen figures are not yet recorded as chip9's start. The
   floorplan condition (baseline setup WNS of -50 to -100 ps) is
   therefore unchecked, and chip9's sources are not frozen.
4. The judge has run on mini's baseline only. It has not judged a tool run
   or a full-size top, and `compare` has only been tried on doctored
   files. The signoff checks sdc, constrained and exceptions fail on mini
   because the specification gives no figures for uncertainty, driving
   cell and load, and no reset crossing bound is set at u_fe; rtl, bench,
   gatesim, coverage, mutants, power, ir and levels could not run under
   signoff, with the reasons in judge/README.md.
5. Mini is not in CI. Its partitions take about 20 minutes and each
   top-level detailed route about 28 minutes on this machine, so the
   mini chain runs as make targets outside CI. The view tests
   (`tests/views`) and the judge's tests (`tests/judge`) read mini's
   outputs and are not in CI for the same reason.
6. IR drop inside the partitions is above the 2% share of section 11.3:
   2.73% on the full mc_ecc, 2.23% on the full channel's VSS and up to
   2.46% on the mini masters. DRC and LVS of the partitions were not run,
   and fast-corner hold ends at 5 to 6 ps on the full channel and front
   end, under the partitions' 10 ps margin.
7. The planner's balance loop does not settle on its own. It keeps its
   best state, which leaves 3 to 8 ps of residual spread without
   offsets, and its outcome depends on a tie-break (planted fault P4,
   on the pending list) that no test can see.
8. `eco` replans from scratch instead of reusing the previous topology,
   so a changed view moves many buffers. The second release's
   arrangements (chip11, chip9-ecc2) are not built.
9. The routing guides are stored as net properties and applied by
   `egeria::apply_guides` after global routing, because the global
   router has no per-net layer range or corridor. The tool's run calls
   it from its post-global-route hook (flow/top/tool_guides.tcl), which
   has not yet run on a planned trunk.
10. Refinement gives exactly zero wire delay on some mock nets into the
   partitions' pins, which reads those stages 2 to 4 ps low.
11. The mini baseline was routed again after the partitions' views
   changed, so the noise between the baseline and its rerun has not been
   measured, and the baseline's own signoff run had not finished.
12. The fakeram7 Verilog models of the kit OR the write data into the
   stored word. The smoke testbench patches a run-time copy to a plain
   write, and stops if it cannot find the statement.

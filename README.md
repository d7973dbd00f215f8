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
  parameter sets and the crossing FIFO's own testbench
  (`bash tests/cases/tb/run.sh`), the planner's unit
  tests (`python3 -m pytest tests/unit -q`), the flow tests
  (`python3 -m pytest tests/flow -q`, which include the reset-crossing
  check of the RTL, `flow/rtl/reset_crossing.py`, and the front end's
  constraints test), the OpenROAD side on its mock top
  (`python3 tests/cases/mock/run_mock.py`) and the planted-fault
  campaign (`python3 tests/faults/run.py`);
- mini end to end (`make mini-ci`): the three mini partitions, the
  baseline and the tool's run of mini's top, signoff and the judge on
  both in fresh processes, the comparison, and the trunk check on both
  runs.

From a clean clone with an empty HOME, `.ci/run` passed in 1,133 s
(18.9 minutes) on an idle machine at commit df0a9e5, 1,045 s at commit
befb8b3 and 907 s at commit 559e4b5, mini's three partitions and two
top runs taking most of it, inside the 20-minute aim. At commit 9c10c42
it passed in 2,036 s while the full-size release run and a drc run
shared the machine (load about 22 on 15 cores). At commit 94dcdb0 an
idle trial failed after 1,445 s because fault F1 was missed once the
estimated signal tree merged its collinear runs; the test that catches
it followed, and the trial at commit a36f4b6 passed in 1,149 s on an
idle machine. At commit ad6c853, with the flat schedule and 21 fault
rows, it passed in 1,668 s while signoff's drc and a full-size
partition build shared the machine (`runs/ci-and-faults.md`). A clean-clone trial
of commit d282aa9 with an empty HOME ran the smoke testbench (102,580
checks at four and five channels), the flow tests (110), the unit tests
(1,018 and 10 expected failures), the mock top (40) and mini end to end
to its trunk checks, and then stopped before the fault campaign printed
its result, so that trial has no verdict. The landing of commit
9587cb4 passed CI in 2,161 s. A clean-clone trial of commit 0833a57
with an empty HOME passed in 2,384 s while full-size judges with drc
shared the machine: smoke testbench 102,580 checks, flow tests 122 and
one skip (listed in known issue 2), unit tests 1,044 and 10 expected
failures, mock top 40, mini end to end (flat setup +61.0 ps on the
tool's run against the baseline's +102.8 ps, zero offsets, trunk check
3 mismatches), and the fault campaign with 20 rows caught, 3 shown
equivalent, C1 retired and D3 missed on its pending list. A trial of
commit 4911080 failed one eco unit test, which led to commit 0833a57
(`runs/chip9.md`, section 12.5). A clean-clone trial of commit 1c1d527
with an empty HOME passed in 4,242 s while signoff runs of the release
2.0 run shared the machine: smoke testbench 102,580 checks, flow tests
175 and one skip, unit tests 1,044 and 10 expected failures, mock top
40, mini end to end with the judge now reading signoff's reports
(mini's setup +61.0 ps on the tool's run against +102.8 ps, every other
check within the baseline's), and the fault campaign with 20 rows
caught and D3 on its pending list. A clean-clone trial of commit
4b01518 (the eco target and the schedule's output-port retry, before
the per-slew views) with an empty HOME passed in 7,330 s while the
release run and a views experiment loaded the machine to about 25:
smoke testbench 102,580 checks, flow tests 175 and one skip, unit tests
1,113 and 11 expected failures, mock top 40, mini end to end (setup
+61.0 ps on the tool's run against +102.8 ps, trunk check 3
mismatches), and the fault campaign with 20 rows caught and D3 on its
pending list. A clean-clone trial of commit dd1ffe1 (the reset mend,
before the engine's input register) with an empty HOME passed in 3,900
s while full-size partitions shared the machine: smoke and crossing
FIFO testbenches 1,013,768 checks, flow tests 191 and one skip, unit
tests 1,113 and 11 expected failures, mock top 40, mini end to end on
the re-hardened mini masters (setup +190.8 ps on the tool's run
against +188.8 ps, every bar passing, trunk check 2 mismatches on the
tool's run and 55 on the baseline), and the fault campaign with 20
rows caught and D3 on its pending list. A clean-clone trial of commit
dd55afd (with the engine's input register) passed in 3,214 s while
full-size judges shared the machine: testbenches 1,014,556 checks, flow
tests 191 and one skip, unit tests 1,113 and 11 expected failures, mock
top 40, mini end to end (setup +114.5 ps on the tool's run against
+138.8 ps, a miss that mini's comparison prints; trunk check 1 mismatch
on the tool's run and 37 on the baseline), and the fault campaign with
20 rows caught and D3 on its pending list.
The CI run of commit f1672b0 at its landing passed in 2,237 s. A
clean-clone trial of commit 4dc01d0 (the schedule's notes) with an
empty HOME passed in 3,650 s while the release run routed the
full-size tops: testbenches 1,014,556 checks, flow tests 191 and one
skip, unit tests 1,117 and 11 expected failures, mini end to end, and
the fault campaign with 20 rows caught. Mini's comparison printed two
misses there (mini is not a bar): flat setup +194.1 ps on the tool's
run against +234.9 ps, and signoff's slack check one item against
none, div_phase's pad budget at -0.9 ps (item 4 of the known issues).

Mini is not a bar. A bar that mini's comparison fails is printed and
does not stop CI, while a judge, comparison or trunk check that cannot
run does. CI leaves out mini's rerun, its calibration test and
signoff's drc, which took 39 minutes on mini's top alone; `make chip
SIZE=mini` runs them.

Full-size results are make targets outside CI. `make chip
SIZE=mini|full` runs one size end to end from committed files
(partitions, baseline, rerun, the tool's plan and run, the judge of all
three with the comparison, the trunk check on both runs and the
calibration test), and `make results` runs both sizes. `make
chip-variant SIZE=full VARIANT=ecc2` builds the second release's netlist
drop of the ECC slice and runs its baseline, rerun and the tool's eco,
and `make chip11 SIZE=full` the eleven-partition top with its baseline,
rerun and the tool's run. `make release` hardens the five masters side
by side and then runs those three targets at full size in turn. The steps are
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
| Specification and review table | written | `doc/spec.rst`, `doc/spec_bars.rst`, `doc/design_review.rst` (findings from the runs F1 and F2, reviews of sections 6, 7 and 8); every document parses with docutils |
| Test chip RTL, full and mini | built; a reset of one domain reaches the others only through their own synchronizers, and the crossing FIFOs restart by handshake (commit 260469d) | smoke and crossing FIFO testbenches 1,014,556 checks pass in the clean-clone trial of commit dd55afd; the reset-crossing check passes at the four parameter points and fails on the RTL of commit 88645dd with 165 to 485 registers (`runs/reset-crossings.md`) |
| Partitions, both sizes | hardened a third time; reproduced bit for bit on a new machine; full-size mc_frontend (base, nch5) hardened again from the mended RTL at commit c170cfb and mc_channel at commit e127549 in the work build; the release run of commit f1672b0 built every full-size view byte for byte the same from a clean clone | the frozen masters close at SS and FF at both sizes (`runs/partitions.md`, section 12); the new ones close at SS by 95.4 (channel), 30.0 and 16.9 ps (front end, nch5), FF hold 19.7, 10.2 and 6.9 ps, and the routed front end meets its new reset and crossing bounds at both corners (`runs/reset-crossings.md`, sections 5, 6 and 9; `runs/release-2.0.md`, section 11) |
| Partition views | check arcs over clock slew by data slew (commit 74c5b05) | view tests 18 of 18 at each size, model against flat within 1.26 ps at data slews of 0, 60 and 200 ps; the earlier views fail them by up to 74 ps (`doc/spec_bars.rst`, section 10.4) |
| Planner, extractor, replay, refinement, trunk check | built | trunk runs of different nets on one grid line get lanes of their own (commit 434dfdc); vias and pin access in the wire model (commit 1865b96); flat boundary timing of the planned trunk (commit a18c9ca); reviewed (design review section 8, J1 to J7); the flat schedule (commit d92c563), reviewed before its first run (section 9, K1 to K11); unit tests 1,117 (11 expected failures) and flow tests 191 pass at commit f581b3b, mock top 40 in the trial of commit dd55afd |
| Fault campaign | all 25 rows at commit 0833a57 in the clean-clone trial: 20 caught, 3 equivalent, C1 retired (its line was deleted with the reset budgets) and D3 missed, on the pending list with its reason | `runs/ci-and-faults.md` |
| Top constraints | sign-off uncertainty, derate, drivers, loads, pad-clock budgets, reset bounds | signoff sdc and constrained pass on chip9's baseline; exceptions open on the clock groups that flat timing alone needs (commit 5a342df) |
| chip9: baseline, rerun | built again from the new views, judged, frozen (commit 9ecc95c); built once more on a new machine at commit 9587cb4, bit for bit the frozen database | flat setup between partitions at SS -60.0 ps (TNS -439.9), inside the condition's -50 to -100 ps; the flow's report -57.4 ps; rerun bit for bit equal (`runs/chip9.md`, sections 8 and 12.1) |
| chip9: tool run with the repair preview | run I at commit 1fceecb, routed and judged without drc and lvs; run K at commit 4911080 plans the same list | u_fe -28.3 ps; balance, lag, hold, trunk (matches, no rule dropped) and area pass; setup WNS -53.2 ps against -60.0 and bypass +196.8 against +190.0 pass, TNS -519.6 against -439.9 fails (`runs/chip9.md`, section 12) |
| chip9: tool run with the flat schedule | run F at commit 6f7a586, routed and judged; drc and lvs pass on its layout (run separately) | u_fe -28.3 ps, planned flat TNS within 9 ps of its own timing; balance, lag, hold, trunk (the trunk check finds every net as listed) and area pass; setup -85.6 ps (TNS -458.8) and bypass +164.4, both short of the baseline (`runs/chip9.md`, section 11) |
| chip9-ecc2: the tool's eco at the eco target | commit 5b641c0, routed and judged with lvs, without drc, on the release 2.0 run's placement and views | clk_ctrl kept at the target level (35 of 42 buffers kept); balance, lag, hold, trunk, lvs and area pass, setup -70.1 ps (TNS -509.8) against -57.1 ps (TNS -381.8); a run before its polish change -59.3 ps (TNS -573.1) (`runs/chip9-ecc2.md`, section 7) |
| chip9-ecc2: baseline and the tool's eco | baseline bit for bit as frozen (commit facdcf6) on a new machine; eco at commit 1fceecb routed and judged without drc and lvs | eco replans clk_ctrl; balance, lag, hold, trunk and area pass, setup -85.0 ps (TNS -1,035.2) against -57.1 ps (TNS -381.8) (`runs/chip9-ecc2.md`, section 6); the same figures from the release 2.0 run at commit e6b49b5 (`runs/release-2.0.md`, section 5) |
| chip9: tool run on the frozen baseline | routed and judged at release 1.1 (commit 8762a49), drc and lvs included; every bar passes | clk_ctrl spread at SS 140.1 ps stock, 33.1 ps tool; flat setup -60.0 ps (TNS -439.9) stock, -59.5 ps (TNS -368.9) tool; bypass +190.0 stock, +190.5 tool; hold inside the channels 47 failing stock, none tool (+21.6 ps) (`runs/release-1.1.md`); run E at commit 8f3bb5f missed setup WNS by 5.0 ps (`runs/chip9.md`, section 10) |
| chip11: baseline, rerun, tool's first run | frozen on try E of the arrangement (commit 2ce70fc) by `make chip11 SIZE=full`; rerun bit for bit equal; the tool's first run made at that commit | flat setup at SS -117.7 ps stock, outside the condition's -50 to -100 ps after nine tries; the tool's run -160.9 ps with zero offsets (`runs/chip11.md`, sections 7 and 8); the same figures, lvs passing, from the release 2.0 run at commit e6b49b5 (`runs/release-2.0.md`, section 6) |
| Tops on the mended masters (commit 340d8ea, work build, channel of commit e127549) | chip9, chip11 and chip9-ecc2 routed and judged with drc and lvs | chip9: every bar but setup TNS passes (clk_ctrl spread 124.2 to 7.1 ps at SS, hold fails 128 to 0, setup WNS -96.6 against -97.7 ps, bypass +153.4 against +152.3); TNS -1,209.3 against -868.6 ps, on the front end's command bus into u_ch1 and u_ch3 with zero offsets kept. chip11: every bar but setup passes (clk_ctrl spread 203.2 to 24.6 ps, lag, hold, trunk, other checks, area); setup -125.7 ps (TNS -905.7) against -106.2 ps (TNS -548.6), bypass +124.3 against +143.8, on the same bus into u_ch1. chip9-ecc2 (eco on chip9's plan, commit 6d1a494 with the tool of 340d8ea): every bar but setup passes (clk_ctrl spread 87.1 to 15.4 ps, hold fails 138 to 0); setup -103.8 ps (TNS -1,641.5) against -69.1 ps (TNS -632.5), bypass +146.2 against +180.9 (`runs/reset-crossings.md`, section 9). The runs at commit c170cfb, before the channel's last change, are in section 7 of that record |
| Mini: baseline and tool run | routed and judged in the CI trial at commit 9c10c42 | flat setup +102.8 ps stock and +66.5 ps tool, zero offsets kept (mini is not a bar) |
| Trunk check on a routed chip | runs | chip9: 87 mismatches on the stock trunk, 1 net flagged on the tool's run of release 1.1 |
| Release 2.0 (target of commit f1672b0) | not made: run from a clean clone, paused by hand after the partitions so that the work build's tops had the machine's memory, resumed at 21:11 UTC and running at this writing | five masters and views in 1 h 32 min, byte for byte the work build's (`runs/release-2.0.md`, section 11) |
| Release 2.0 (target of commit 3ae0097) | not made: the second run ended with its session, and the machine's build folder was lost with it | no figures beyond section 9 (`runs/release-2.0.md`, section 10) |
| Release 2.0 (target of commit e6b49b5) | not made: run once from a clean clone, stopped by memory in chip11's baseline route and in chip9's signoff runs | partitions, chip9 and chip9-ecc2 baselines and reruns and chip11's rerun bit for bit as frozen; chip9's judge without signoff gives run I's figures; `egeria-cts` 547 to 1,008 s on a fully loaded machine (`runs/release-2.0.md`) |
| Release 1.1 (commit 8762a49) | made: `make chip SIZE=full` from a clean clone into an empty build folder, drc and lvs on all three runs, 2 h 47 min | partitions and baseline bit for bit as before; every bar passes in both modes at both corners, setup by 0.6 ps of WNS; `egeria-cts build` 194 s against the 30-minute aim (`runs/release-1.1.md`) |
| Release 1.0 (commit 4a75f1a) | made: `make chip SIZE=full` from a clean clone into an empty build folder, DRC on all three runs | layouts bit for bit those of the frozen baseline and the tool's run above; balance, lag, hold, trunk, other checks and area pass, setup fails in both modes; `egeria-cts build` 125 s against the 30-minute aim (`runs/release-1.0.md`) |
| Calibration test (review finding R8) | fails | chip9 at release 1.1: 41 of 53 stages at SS and 37 of 53 at FF outside 5% |

Release 1.1 is commit 8762a49, made from a clean checkout with every
full-size result rebuilt (`runs/release-1.1.md`). On chip9 the tool
meets every bar in both modes at both corners: it brings the clk_ctrl
spread from 140 ps to 33 ps, the clk_div lag inside its window at every
channel, the hold misses between partitions and inside the channels
from 1 and 47 to none, and setup between partitions from -60.0 to -59.5
ps WNS and from -439.9 to -368.9 ps TNS (bypass +190.0 to +190.5). The
setup margin is 0.6 ps, and the run before it (run E) missed the WNS
bar by 5.0 ps, so it is thin. Since release 1.0 (commit 4a75f1a, which
met every bar but setup), the refinement times the trunk on its planned
corridors, the schedule raises endpoint TNS, trunk runs of different
nets get lanes of their own, the wire model carries vias and pin
access, the window target is 0.80, and the paths across the partition
boundaries are timed flat and reported. Commits after 8762a49 mend
review findings J6 and J7 of the flat timing's report, and from commit
d92c563 on the schedule plans on that flat timing, with the port paths
as constraints (specification, section 6.5.1). None of them is part of
a release run. Run F of that schedule, at commit 6f7a586, chose nearly
the same offset as release 1.1 (u_fe -28.3 against -26.3 ps) and met
every bar but setup, which one top-level bus net into u_ch2 decided
(`runs/chip9.md`, section 11). From commit 035fce3 on, the flat timing
previews the flow's setup repair after the tree, and the tool run's
pre-tree hook gives that repair the trunk's own wire values. Run I
(commit 1fceecb) meets setup WNS on chip9 in both modes and misses TNS,
and every other bar it was judged on passes. chip9-ecc2's eco and
chip11's first tool run miss setup (known issues 14 and 22). Main's
tool is therefore not the one that met every bar on chip9, which is
commit 8762a49 of release 1.1.

## Known issues

The list below holds every missed target, failing or missing test and
part not yet built, each with its reason.

1. The setup bar is met at release 1.1 by 0.6 ps of WNS (-59.5 against
   -60.0 ps; TNS -368.9 against -439.9; bypass +190.5 against +190.0),
   and missed on run E at commit 8f3bb5f by 5.0 ps and on run F at commit
   6f7a586, the flat schedule's first full-size run, by 25.6 ps of WNS
   and 18.9 ps of TNS (bypass +164.4). Run F's clocks lie within a few
   ps of release 1.1's and its offset is nearly the same, while one bus
   net from the front end into u_ch2 routed 5.5 fF heavier, which put
   its endpoint 44 ps lower (`runs/chip9.md`, section 11.3). The bar is
   therefore decided inside the flow's own variation around the trunk on
   this floorplan, and the tool's clock decisions, bounded by the
   balance window, cannot give the margin that would cover it. The bar
   was missed on five attempts before release 1.1, listed in section 10
   of that record, and it stays listed with release 1.1's pass as its
   best figure. On a new machine (`runs/chip9.md`, section 12) run G
   at commit 9587cb4 gave -71.2 ps (TNS -558.9), run H with the repair
   preview and the wns objective -80.0 ps with zero offsets, and run I
   at commit 1fceecb -53.2 ps, which meets the WNS bar in both modes,
   with TNS -519.6 ps against -439.9 ps. Run I's TNS lies on the front
   end's command bus into u_ch2 (18 endpoints), whose reverse path has
   14.7 ps more slack, and u_fe's offset already takes the 28.5 ps range
   that the planning target leaves clk_ctrl. Pair rooms (commit
   b7ce369) would give the room, but the offsets they allowed moved the
   clock's target and a port path on replanning, so run K at commit
   4911080 fell back to run I's list, and they were taken out again
   (`runs/chip9.md`, section 12.5). The runs on the
   mended masters, where chip9 misses TNS and chip11 misses WNS and TNS
   with zero offsets on the front end's command bus, are in item 27.
2. The schedule plans on the flat boundary timing of the planned trunk
   (specification, section 6.5.1), which is taken at the clock-tree
   step with the top's signal wires estimated from placement. Without
   timing.repair it is taken before the flow's repair, so a path that
   the repair buffers reads worse there than routed (u_ch2 to u_fe
   -118.7 ps at the tree step, -54.6 ps routed on run E). The test chip
   now sets timing.repair to the functional mode, so that the flat
   timing previews the flow's setup repair, and plans with the wns
   objective. The preview's test of the trunk's dont-touch is skipped,
   because the resizer leaves clock nets alone whether or not they are
   held, so no file shows it (tests/flow/test_repair_session.py). The
   preview does not apply the platform's own dont-use list. Port paths that no offset can fix are not
   listed with a reason, the constraint system has no coupling edge
   from the front end's clk_ctrl pin to the clk_div sinks (the trial
   plan and the flat timing judge it), and findings B5 to B9 of the
   boundary timing review (design review, section 4) stay open. The flat
   schedule takes up to two more refinement runs and flat timings (395
   s for the build on run F). Paths timed at one corner only (the reset
   ports' paths, whose hold check is a false path) are left out and
   listed.
3. The review of the data slew views and the endpoint schedule
   (doc/design_review.rst, section 6) leaves five findings open. The
   models' clock-to-output arcs carry only the late delay, so the top
   reads hold at FF up to 121 ps too well through them (G1, high); the
   path slacks are taken before the flow's post-tree repair, which is
   why the wns schedule chased u_ch2's single cmd_ready path (G3, high;
   timing.repair now previews that repair in the flat timing, item 2); an
   output arc under load is 6.3 ps optimistic (G4); the schedule counts
   pins rather than registers (G5), and shorter schedule steps are kept
   on the first pass rather than the best (G7). G2, the insertion that
   the ideal-clock path slacks left out, and G6, one SS-to-FF ratio for
   every clock, are mended. The hold bound of a path between
   two clocks of different ratios is not exact, and only the keep rule's
   hold check holds it at the margin.
4. The DRAM inputs need 4,908 hold buffers on the baseline, because
   their budgets count from the pad clock and the chip has no forwarded
   DRAM clock. div_phase misses its pad budget at SS (-194 ps on the
   baseline, -215 ps on the tool's run in the functional mode), and 23
   DRAM inputs miss hold at FF in bypass on the baseline (none on the
   tool's run).
5. The crossings inside the channels pass hold at FF on runs D and E
   (+16.2 and +9.1 ps), where run C missed by 7.6 ps on 15 endpoints,
   because the trunk nets that shared chip9's line at y = 173.01 um now
   have lanes of their own and the far clk_div sinks read within 2.2 ps
   at SS. Their setup at SS is +22.9 ps on run E and was +0.3 ps on run
   D. The lag is not read to better than about 10 ps at SS (the plan
   reads clk_ctrl at u_ch2 and u_ch3 10 ps slow on run E).
6. The calibration test fails (review finding R8 stays open): 41 of 53
   stages at SS and 37 of 53 at FF on chip9's tool run of release 1.1
   differ from the routed chip by more than 5%. The test compares the
   planner's own stage model, which reads most stages 5% to 18% fast;
   the refinement's corridor RC corrects the plan, and on run E the
   sinks came out 2 to 11 ps slow at SS and within 5.5 ps at FF.
7. The trunk check flags one net on chip9's tool run of release 1.1
   (egeria_clk_div_net7, 22.0 um planned and 19.3 routed), two on run E
   and, on run D, a three-pin net whose guide runs out and back along
   one track (design review H3). It now also reads the run's
   global-routing log and counts every trunk net whose rule the
   router dropped (GRT-0273) as a mismatch, so run F now reads 4
   mismatches (`runs/track-demand.md`). In CI and in `make chip` a
   mismatch on the tool's run is printed and does not stop the run,
   while a check that gives no verdict stops it.
8. The topology is deferred-merge embedding, as the plan asks. A root-
   grown tree tried during development predicted clk_ctrl arrivals about
   100 to 120 ps earlier on both sizes (planner figures only).
9. signoff's exceptions check stays open on both modes' clock groups
   between clk_host and clk_ctrl, which cut the front end's asynchronous
   crossings that only flat timing contains (signoff/pending), and
   corners and clocks stay open because the partitions have no typical
   corner; sdc and constrained pass. The four reset ports are listed as
   crossings on their reasons, because the top sees the partitions'
   synchronisers as models. rtl, bench, gatesim, coverage, mutants,
   power, ir and levels do not run under signoff (judge/README.md). DRC
   and LVS pass on chip9's frozen baseline and on the tool's run of
   release 1.0 (`runs/chip9.md`, section 8.7) and do not run in CI. On
   the tool's layout of commit b32bd12 LVS passes (550 s) and DRC passes
   (3,958 s), and so do both on run E's layout at commit 8f3bb5f (750 s
   and 3,510 s, `runs/chip9.md`, section 10.4) and on all three runs of
   release 1.1.
10. IR drop inside the partitions is above the 2% share of section 11.3:
   2.67% on the full mc_ecc and up to 2.46% on the mini masters. DRC and
   LVS of the partitions were not run. Fast-corner hold ends at 7.0 ps on
   the full front end and 7.5 ps on the full mc_ecc, and at 3.9 ps on the
   mini front end, under the partition flow's 10 ps margin.
11. The front end's clk_div output stage saves less than planned: the
    folded INVx4 loads the divider's QN with 3.1 fF. A smaller inverter
    was not tried.
12. No mock case has a trunk driven by a port end to end. The unit tests
    (tests/unit/test_port_root.py) cover the planner's side, the mock
    checks that a port net of a list gets the spacing rule, and a delta
    list with a port root is not tested.
13. The planner's balance loop still ends most runs on its 5-pass stall
    and keeps its best state. The chain choice now follows a written score
    with a keep rule, and the planted fault P4 is caught by
    tests/unit/test_chain_choice.py (campaign run at commit a4a00b7).
14. `eco` edits the previous trunk (specification, section 6.8) from
    commit e227b5f on. On chip9-ecc2 at commit b838c64 the local level
    cannot bring the four ECC sinks back (85.0 ps of spread against the
    40 ps planning target) and the target level ends 0.3 ps over it,
    because the front end's scheduled -28 ps offset takes most of the
    target and the drop's SS-to-FF ratio of 2.16 lies outside what a
    buffer gives, so clk_ctrl is replanned (22 of 42 buffers kept, 29
    added). The routed run meets balance, lag, hold, trunk, drc, lvs and
    area, and misses setup: -75.3 ps WNS and -985.5 ps TNS against the
    baseline's -57.1 and -381.8, bypass +174.7 against +192.9
    (`runs/chip9-ecc2.md`, section 5). A master clock is not edited
    again when its generated clock cannot close at its own levels
    (review finding E2, partly open). Two unit tests are marked as
    expected failures with this reason: the eco times the previous trunk
    on its guides, which carry the lane moves, while the previous plan's
    own figures lack the lanes' wire (finding J3), so the eco's `before`
    totals differ from the previous report by up to 3.6 ps on
    make_problems' chip case (tests/unit/test_eco.py). The eco was run
    again at commit 1fceecb against chip9's run I list, and again its
    target level ended 0.3 ps over the planning target and clk_ctrl was
    replanned. The new tree parts u_fe from u_ch2 earlier (24.1 ps of
    derate a side against 18.4 ps), the pair's data paths route 31 ps
    slower, and setup reads -85.0 ps (TNS -1,035.2) against the
    baseline's -57.1 ps (`runs/chip9-ecc2.md`, section 6). From commit
    5b641c0 the eco keeps an edit whose planned spread lies inside an
    eco target of 0.82 of the window (the bound that chip9's measured
    growth gives, specification section 6.8 and the bars' section 9.1),
    refines until no crossing is short once measured, and prices only
    the spread over the eco target in its polish. clk_ctrl then stays at
    the target level (35 of 42 buffers kept, 4 moved, 6 added, 3
    removed), and the routed run at that commit reads -70.1 ps WNS and
    -509.8 ps TNS (bypass +179.9) against the baseline's -57.1 and
    -381.8, with its refinement ended at the bound and two setup
    crossings planned 1.1 and 0.1 ps short (routed -3.5 ps at u_ch3,
    inside the bar). A run before the polish change gave -59.3 ps and
    -573.1 ps, the best WNS of the tool on this block. Its worst path is
    the front end's command bus into u_ch1, and the later run's is
    u_ch2's buffer count into u_fe, so the worst slack follows the
    direction that u_fe's kept offset does not favour; the eco keeps
    the previous offsets and plans no new schedule
    (`runs/chip9-ecc2.md`, section 7). Setup stays listed on chip9-ecc2
    after the replan and these two runs, with -59.3 ps as its best
    figure.
15. The corridor RC and the planner put a via only at each planned
    corner, while the router placed 427 vias between M5 and M6 on the
    trunk nets of chip9's tool run at commit b32bd12 against 113 planned
    corners, and the via figures were fitted on the router's vias of
    that run, which had no lanes (design review J4). The mock top's
    refinement case times a fixed star RC written by the mock itself,
    since its hand-written list has no plan; the corridor RC is covered
    by the unit tests (tests/unit/test_parasitics.py,
    tests/unit/test_vias.py) and by chip9.
16. The fakeram7 Verilog models of the kit OR the write data into the
    stored word. The smoke testbench patches a run-time copy to a plain
    write, and stops if it cannot find the statement.
17. masters.mk's LAG_WINDOW line is read by three parsers
    (flow/top/egeria_config.py, judge/judge.py, tests/views), and
    flow/top/post_cts.tcl repeats ORFS's repair sequence to pass one
    option.
18. Mini's tool run at commit 9c10c42 (CI trial) keeps zero offsets,
    since no inter-partition endpoint fails there, and gives +66.5 ps
    flat setup against the baseline's +102.8 ps; its trunk check flags
    three nets routed shorter than planned (mini is not a bar).
19. The review of the corridor RC and the TNS schedule (doc/design_review.rst,
    section 7) leaves H3 (a corridor's runs a few nm apart are counted
    twice by the parasitics and the trunk check) and H4 (fan-outs of
    more than two loads write a diagonal back to the driver in the
    guide; chip9's have two at most) open; H1 is fixed by the lanes.
    While its tests were written, small constructed plans with zero
    offsets and no clock held showed a crossing's hold excess near -93
    ps; whether the planner should have held that clock was not
    examined.
20. The review of the lanes, vias and flat boundary timing
    (doc/design_review.rst, section 8) leaves two findings open. Lanes
    are assigned after the balance, so the plan's own figures lack their
    wire (1.8 to 6.6 ps on a 135 um stage) until the refinement measures
    it, and a run that changes length between passes can swap lanes with
    another (J3). A lane move also reaches a clock that the refinement
    does not correct: in chip9's plan with the full offsets at commit
    340d8ea the lanes moved clk_host's trunk net 2.4 um off a line that
    a clk_ctrl run took, which made clk_host about 1.4 ps later at u_fe,
    and its port paths alone would have refused the offsets
    (`runs/reset-crossings.md`, section 9). The via fit counts the
    router's vias, while the model puts one at each planned corner
    (J4). J6 (the crossings and the
    second check that the flat timing left out) and J7 (two edges of an
    estimated signal tree over one stretch) are mended after the release
    commit.
21. The trunk's rule is recorded at replay and assigned after global
    routing, because the global router charged each rule net two tracks
    at the four partition pins whose gcell lies inside the partition
    (1,600 of run F's 3,881 overflow), ran 124 extra iterations against
    the baseline's 7 and dropped the rule of those nets, and chip9-ecc2's
    tool run stopped there with GRT-0183. With the change the clock step
    of run F routes globally in 6 iterations and 10.0 s, and chip9-ecc2's
    in 7 with no GRT-0183 (`runs/track-demand.md`). Channel use is under
    9% on every layer and the trunk's own share at most 0.6%. The change
    went through a full route and judge on chip9-ecc2 at commit b838c64
    (7 iterations, 45.5 s, the trunk check finds every rule).
22. chip11 misses the floorplan condition. Nine arrangements were
    tried, eight routed and one (try A) stopped in global-route repair
    (`runs/chip11.md`, section 2), and the closest, try E (25 um
    channels, clock pins at the middle of the south edge), reads -117.7
    ps against the condition's -50 to -100 ps, decided each time by
    u_ch2's cmd_ready into the front end, which the stock tree reaches
    late. The condition stays listed with try E's figure, and chip11 is
    frozen on that arrangement with a bit-for-bit rerun. On the mended
    masters the same arrangement's baseline reads -124.9 ps (channel of
    commit c170cfb) and -106.2 ps (channel of commit e127549), both
    outside the condition (`runs/reset-crossings.md`, sections 7 and 9). The tool's first
    run on it, at commit 2ce70fc, kept zero offsets (a port path's setup
    would have fallen by 19.1 ps) and ended `outside`, with u_ch2's
    crossing setup planned 0.1 ps short. It routed at -160.9 ps flat
    setup against the baseline's -117.7 ps, since balanced clocks take
    away the skew that helped the front end's buses into u_ch1 and u_ch2
    (`runs/chip11.md`, section 8). No change was made for chip11 until
    commit 5b641c0, whose general retry of the tns schedule narrows a
    clock's offset range when its trial plan drops a path to an output
    port. Planned again at that commit, chip11's loss on a clk_div path
    to an output port fell from 19.1 ps over three tries to 5.1 ps, and
    zero offsets were kept, so the plan is unchanged (not routed). On
    that run the trunk check finds 4 mismatches (two nets routed mostly
    on M3, two shorter than planned). The release 2.0 run plans the
    same guides for the two M3 nets. egeria_clk_ctrl_net1 and net2 run
    north along x = 220.8 um in the channel between u_ecc1 and u_fe,
    with their buffers at x = 223.0 um on clk_host's lane and an M5
    supply pair of the top's grid at x = 221.7 and 221.9 um between the
    two lanes. The router ran both nets on M3 at x = 222.3 um, between
    the supply pair and clk_host's wire. Global routing put only eight
    nets on M5 across the corridor, against about 60 tracks, so track
    capacity, first given as the cause, is not it, and the rule that
    made the guided M5 route costlier was not found
    (`runs/release-2.0.md`, section 6). The two shorter nets were not
    examined. signoff's macros check fails on
    chip11's baseline, rerun and tool's run alike, reading the front
    end's model with 125 pins fewer than its LEF (the fifth port's).
    The cause is signoff's: it elaborates each partition's RTL with its
    default parameters (NCH 4), while chip11's front end is hardened
    with NCH 5, and a design define cannot change a parameter. signoff
    cannot serve there, so `make macro-ports SIZE=.. [VARIANT=..]`
    elaborates each master's RTL with Yosys under the parameters it was
    hardened with and compares every port bit and direction with its LEF
    (judge/macro_ports.py). On the views of the release 2.0 run all
    three masters agree at full size, base, ecc2 and nch5 (606, 731,
    196 and 193 pins), and with NCH 4 the script gives the same 125
    differences as signoff. Mini's masters are hardened with mini
    parameters, so signoff's macros check would fail on them for the
    same reason; CI does not run it. signoff's electrical check fails on
    chip11's host port slew (32 pins at SS) on the baseline and the
    tool's run alike. The host ports lie on the die's top edge, about
    168 um above their output buffers, which the flow places beside the
    front end (host_rsp_data[9]: BUFx12f at y = 169.3 um, port at y =
    337.4 um on the rerun's database), and no repeater was inserted on
    those nets. Why the flow's repair left them was not examined.
23. Release 2.0 is not made. The release target of commit e6b49b5 was
    run once from a clean clone into an empty build folder on a new
    machine (`runs/release-2.0.md`). Its partitions and chip9's and
    chip9-ecc2's baselines and reruns reproduced the frozen databases bit
    for bit, and so did chip11's rerun, but the machine ran out of
    memory once six signoff runs (7 to 8.5 GB each) started beside
    chip11's detailed routes: chip11's baseline was killed in routing,
    and so were the signoff runs of chip9's baseline and tool run. chip9's
    judge without signoff gives run I's figures (every bar but setup TNS,
    -519.6 against -439.9 ps). Commit bc62a46 routes every top run
    before any judge and runs at most four judges at once, which is
    estimated at eight to nine hours, more than a session can hold with
    its record. Commit 64cddfb skips drc and lvs on a rerun whose layout
    equals its baseline's (the GDS compared with its dates cleared),
    which removes three of the nine drc runs. The front end's views (70
    and 88 minutes there, most of it in the check-arc sweep of every clock
    slew in one session) now write each clock slew in a session of its
    own, eight at a time (PART_VIEW_JOBS). On the release 2.0 run's routed
    front end every view and every per-slew model came out byte for byte
    as before, the SPEF but for its date line, in 76 minutes for both
    corners on a machine loaded to 16 to 20 by other runs and with six
    sessions at a time, against about 72 minutes serially. A slew session
    takes 20 to 33 minutes on one thread, where the serial session took
    7.5 to 9.5 minutes a slew on four, so the split spreads the work but
    does not cut it, and two rounds of eight are estimated to save 25 to
    40 minutes, not the hour first expected. The cost of the check-arc
    search itself (one search for each port, edge and clock) is the part
    left to cut. On mini, one figure of mc_channel's slow insertion view
    came out 0.001 ps apart (a crossing's setup slack, 412.311 against
    412.312 ps), because OpenSTA's incremental delay calculation gave a
    buffer's slew 0.0006 ps apart after a different history of timing
    calls in the session; the full-size views, whose digests are frozen,
    are equal. The run also
    showed that each judge ran beside its own signoff run under the
    parent's job server and found no signoff report; commit 54c2930 runs
    them in order. None of these three changes has been through a
    full-size run. chip9-ecc2's eco and chip11's tool run at this commit
    give the same figures as their earlier runs (items 14 and 22). A
    second run of the release target, at commit 3ae0097, was started
    from a clean clone into an empty build folder at 22:50 UTC on
    2026-12-24 and ended with its session; the machine was then laid
    anew without its build folder, so that run left no figures
    (`runs/release-2.0.md`, section 10). A third run, of commit f1672b0,
    was started from a clean clone into an empty build folder at 17:00
    UTC on 2026-12-25. Its five masters and views took 1 h 32 min and
    came out byte for byte those of the work build, and it was stopped
    by hand as it began to place the tops, so that the work build's
    tops could have the machine's memory (`runs/release-2.0.md`,
    section 11). It was resumed at 21:11 UTC, once the work build's
    runs had ended, and its tops were being placed and routed when this
    was written; its judges cannot end within this session.
24. Built again on a new machine, mc_channel_fast.lib has digest
    ca4102ea14af where the frozen chip9 record lists c7f4e3e87d4c. Every
    LEF, netlist and other Liberty file matches, and chip9's and
    chip9-ecc2's baselines came out bit for bit as frozen, so the
    difference does not reach them. Its cause was not found.
25. Review finding G3 stays open and P1 partly open until a full-size
    run shows the repair preview agreeing with the flow's own repair.
    The wns planner sets a clock that is not anchored from its latest
    sink, so on a two-clock case it claimed +3.99 ps and returned no
    offsets (found while tests of the pair rooms were written; make_plan
    refuses such a result, and the test chip plans with the tns
    objective).
26. The review of the eco target (doc/design_review.rst, section 12)
    leaves six findings open. window.eco_target may be set up to 1,
    where the window keeps no growth or reserve (T3). The clocks group
    marks inside_target against the planning target while an eco's
    refinement passes use the eco target (T4). `plan --previous` uses the
    planning target, since a problem file carries no eco target, so it
    cannot repeat an eco (T6). The limit is now the share times the
    unrounded window, which differs from the former rounded figure by up
    to 0.01 ps (T7), and a negative value gets a message that the
    specification does not give (T8). The eco's sink check reads the
    planned totals, while its lags and crossings read the measured
    arrivals (U1, a strict expected failure in
    tests/unit/test_schedule_retry_and_misses.py).
27. The reset mend of the test chip (commit 260469d,
    `runs/reset-crossings.md`) changes the RTL of mc_frontend and
    mc_channel, so every full-size figure of chip9, chip9-ecc2, chip11
    and the releases in this list and in the status table, other than
    those of sections 7 to 9 of that record, comes from masters hardened
    from the earlier RTL. The full channel was hardened a second time at
    commit e127549, whose engine input register no longer lets a
    command enter the window twice. On it, at commit 340d8ea, chip9
    meets every bar but setup TNS (-1,209.3 ps against the baseline's
    -868.6, WNS -96.6 against -97.7), on the front end's command bus into
    u_ch1 and u_ch3. The plan kept zero offsets because the flat timing
    refused the schedule's offsets on the DRAM address outputs, which
    the offsets took below zero at full and at half size. Probes also
    showed clk_host, which has no offset, reaching u_fe about 1.4 ps
    later in the plan with the full offsets, because the lanes, assigned
    after the balance, moved its trunk net off a grid line that a
    clk_ctrl run then claimed (item 20), and that loss alone would also
    have refused the offsets (section 9).
    chip11 on this channel meets every bar but setup (-125.7 ps WNS and
    -905.7 ps TNS against -106.2 and -548.6, bypass +124.3 against
    +143.8), with the same plan as at commit c170cfb and the worst path
    on the front end's command bus into u_ch1, where the same plan had
    routed at -71.9 ps against a baseline of -124.9 ps. chip9-ecc2's eco
    on this channel meets every bar but setup (-103.8 ps WNS and
    -1,641.5 ps TNS against -69.1 and -632.5, bypass +146.2 against
    +180.9), on the same bus into u_ch1, with the zero offsets of chip9's
    list kept. On the channel of commit c170cfb (section 7) chip9 missed setup WNS
    and TNS, and chip11 met setup and missed lag at FF at u_ch2 and
    u_ch3 (175.5 and 176.4 ps against 180), because the router took
    egeria_clk_ctrl_net5 26 um past its guide, partly on M7, which made
    clk_ctrl 19 ps late at both channels. Its slack check listed one
    item more than the baseline's, the host inputs in bypass at -3.2
    ps, because the tool's clk_host trunk reaches u_fe 16.4 ps earlier
    than the stock net, and the tool plans no latency for a clock with
    one sink against its port paths (section 8). The reset-crossing check
    covers registers with an asynchronous clear or set, and it takes any
    register that copies other registers' outputs bit for bit with no
    enable as a synchronizer stage, so a copy whose output is then used
    as data after a single stage would pass it. The 40 registers
    and 106 memories without one at full size (FIFO slots, the engine's
    window and burst data) are counted and not checked, and the crossing
    pointers, which change several bits at once when an end is cleared,
    rest on the handshake (the other end reads the state through two
    stages and the pointer through three), which the FIFO testbench
    runs in zero-delay simulation only. Each pad reset must be held for
    three cycles of every clock (specification, section 19), and no test
    holds one for less. Two planted FIFO faults and one chip fault went
    unseen by the testbenches (section 4 of the record).

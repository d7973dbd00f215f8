# Release 2.0: first run of the release target, stopped by memory

## 1 Run

The release target of commit e6b49b5 was run once from a clean clone
into an empty build folder, on a new machine (15 cores, 47 GB, no
swap), from 11:05:44 UTC on 2026-12-24. It hardens the five masters,
places the three tops and plans chip9, then runs chip9, chip9-ecc2 and
chip11 side by side, each with its baseline, rerun and tool run, the
judges with signoff, the comparison and the trunk checks.

The run did not make release 2.0. The kernel's out-of-memory killer
stopped chip11's baseline in detailed routing at 15:35:58, three
openroad sessions of the signoff runs between 15:38 and 15:41, and the
signoff runs of chip9's baseline and tool run at 16:04 and 16:07. At
15:36 six signoff runs of about 7 GB each had started beside two of
chip11's detailed routes (5.5 GB each) and the flow's final reports.
chip11's block stopped there, and chip9's block ended without signoff
on any run. Every figure below comes from this run's databases, and
the parts that were completed by hand afterwards are marked as such.

## 2 Stage times

The wall-clock time of each stage is listed in the table below. Every
top run shared the machine with eight others, so its times are several
times those of release 1.1.

| Stage | Start | End | Time |
|---|---|---|---|
| partitions, five masters side by side | 11:05:44 | 13:38:50 | 2 h 33 min |
| of which the front end's views (base, nch5) | 11:59, 12:10 | 13:10, 13:38 | 70, 88 min |
| three tops placed, chip9 planned | 13:38:50 | 13:58:04 | 19 min |
| `egeria-cts build` on chip9 (beside two placements) | | | 1,008 s |
| `egeria-cts eco` on chip9-ecc2 | | | 547 s |
| `egeria-cts build` on chip11 | | | 752 s |
| tool runs routed: chip9, chip9-ecc2, chip11 | 13:58 | 14:59, 15:10, 15:17 | |
| baselines and reruns routed: chip9, chip9-ecc2 | 13:58 | 15:31 | |
| chip11 rerun routed | 13:58 | 15:58 | |
| chip11 baseline | 13:58 | killed at 15:36 | |

Detailed routing took 5,151 to 5,170 s on each baseline and rerun of
chip9 and chip9-ecc2, 4,766 s on chip11's rerun, and 2,382, 2,615 and
2,732 s on the three tool runs. The tool's own runs took 547 to
1,008 s against the 30-minute aim, with the machine fully loaded.

## 3 Reproduction

Every view came out with the digests of the chip11 record's hash table
(`runs/chip11.md`), mc_channel_fast.lib included (ca4102ea14af). The
baselines and reruns reproduce their frozen databases bit for bit, as
listed in the table below.

| Database | Digest | Frozen |
|---|---|---|
| chip9 base and rerun, 6_final.odb (sha256) | d59a50f23f2b | d59a50f23f2b |
| chip9-ecc2 base and rerun, out/mc_chip.odb (MD5) | 3bc27e64 | 3bc27e64 |
| chip11 rerun, 6_final.odb (sha256) | a0d4147a7de5 | a0d4147a7de5 |
| chip9 tool, 6_final.odb (sha256) | b55d2ff8a0c8 | new |
| chip9-ecc2 tool, 6_final.odb (sha256) | 29399316a2f9 | new |
| chip11 tool, 6_final.odb (sha256) | b64ca9d19f26 | new |

`make macro-ports` (commit 4f78a97), run afterwards on this run's
views, finds every master's LEF pins equal to its RTL's ports under its
hardening parameters at full size: 196 on the channel, 193 on the ECC
slice, 606 on the front end and 731 on the nch5 front end.

## 4 chip9

The judge ran on the baseline and the tool run after their signoff
runs were killed, so the bars below have no signoff checks. The
comparison was made by hand afterwards (`judge/compare.py` with the
base and tool judge files). The rerun's judge was stopped by hand at
16:11 to free the machine, because its database is the baseline's bit
for bit.

| Bar | Mode | Corner | Baseline | Tool | Result |
|---|---|---|---|---|---|
| clk_ctrl spread, late / early (window 50 func, 62.5 bypass) | both | SS | 140.1 / 124.6 | 33.0 / 32.2 | pass |
| clk_ctrl spread, late / early | both | FF | 107.8 / 95.9 | 18.1 / 16.6 | pass |
| clk_div spread, late (window 100 func, 125 bypass) | both | SS, FF | 134.2, 93.2 | 6.3, 6.8 | pass |
| lag at every channel (340 to 500 SS, 180 to 280 FF) | both | SS, FF | u_ch2, u_ch3 outside | inside at every channel | pass |
| hold between partitions and of the crossings, failing | both | FF | 48 | 0 | pass |
| setup between partitions, WNS / TNS | func | SS | -60.0 / -439.9 | -53.2 / -519.6 | WNS pass, TNS fail |
| setup between partitions, WNS | bypass | SS | +190.0 | +196.8 | pass |
| crossings inside the channels, setup WNS | func | SS | -111.5 | +12.6 | pass |
| trunk: violations / worst slew | both | SS | 0 / 215.0 | 0 / 72.5 | pass |
| area, chip standard cells (limit 19,504.0) | | | 18,935.9 | 18,951.4 | pass |
| signoff | | | killed | killed | not judged |

Every figure equals run I's (commit 1fceecb), and the setup bar's TNS
is missed as listed in the README's known issue 1. The trunk check, run by hand
afterwards, finds the tool run's trunk as listed, and on the baseline
its 87 mismatches of the stock trunk. signoff of the tool run was
started again by hand at 16:22 and stopped at 16:52 in its drc, to
leave the machine to chip9-ecc2's. lvs alone, run by hand afterwards
on the tool run's layout, passes (1,146 s).

## 5 chip9-ecc2

The eco replans clk_ctrl, as at commit 1fceecb: the local level ends
at 85.0 ps of spread and the target level at 40.3 ps, against the
40 ps planning target (known issue 14). Of the previous list's 42
buffers it keeps 22 and removes 20, and it adds 29.

```
clock       level     edges  wire before  wire after
clk_ctrl    replan       17       2257.5      2250.5
  local: spread 85.0 ps over 40.0 ps in func at ss (late)
  target: spread 40.3 ps over 40.0 ps in func at ss (early)
clk_div     local         0       1187.7      1187.7
clk_host    kept          0        243.4       243.4
```

The judge of the baseline ran beside its signoff run, under the job
server of its parent make, and so found no signoff report (commit
54c2930 runs them in order). The tool run's judge was run by hand
afterwards, and the comparison of the two judge files gives the table
below. The baseline's signoff run was stopped by hand at 16:45, when
its lvs had passed and its drc had not ended, because its database is
the frozen baseline's, whose drc and lvs pass (`runs/chip9-ecc2.md`,
section 4). The tool run's signoff run was left to go on.

| Bar | Mode | Corner | Baseline | Tool | Result |
|---|---|---|---|---|---|
| clk_ctrl spread, late (window 50 func, 62.5 bypass) | both | SS, FF | 86.8, 85.4 | 34.3, 18.8 | pass |
| clk_div spread, late (window 100 func, 125 bypass) | both | SS, FF | 129.7, 89.7 | 3.6, 5.2 | pass |
| lag at every channel (340 to 500 SS, 180 to 280 FF) | both | SS, FF | u_ch2 (SS early), u_ch3 outside | inside at every channel | pass |
| hold between partitions and of the crossings, failing | both | FF | 31 | 0 | pass |
| setup between partitions, WNS / TNS | func | SS | -57.1 / -381.8 | -85.0 / -1,035.2 | fail |
| setup between partitions, WNS | bypass | SS | +192.9 | +165.0 | fail |
| crossings inside the channels, setup WNS | func | SS | -113.0 | +20.8 | pass |
| trunk: violations / worst slew | both | SS | 0 / 218.6 | 0 / 82.5 | pass |
| area, chip standard cells (limit 19,504.6) | | | 18,936.5 | 18,949.7 | pass |

Every figure equals the eco run of commit 1fceecb (`runs/chip9-ecc2.md`,
section 6), and the trunk check, run by hand, finds the trunk as
listed. The tool run's signoff ended at 18:05 with drc and lvs passing
on the eco's layout. Its routing check errs, because the kernel killed
the detailed router that its rules item runs at 15:38 to 15:41, so
that item is a check that could not run, not a pass:

```
ERROR routing      3 of 4 items passed, 593 s
        error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 104 STEP 2428
FAIL  slack        12 of 16 items passed, 598 s
        fail setup/func/SS: -0.081491 ns (at least 0), u_fe/ch_cmd_row[26] to u_ch2/cmd_row[0]; 34 of 1056 endpoints miss
PASS  lvs          7 of 7 items passed, 2279 s
PASS  drc          3 of 3 items passed, 9351 s
PASS  macros       15 of 15 items passed, 75 s
```

placement, grid, parasitics, electrical, constrained, sdc, size,
equiv, structure and crossings pass, and corners, clocks and
exceptions stay open as on every run.

## 6 chip11

chip11's block stopped with its baseline, so its judges did not run in
the release run. Its rerun reproduces the frozen baseline bit for bit,
and the judge was run by hand afterwards on the rerun, standing for the
baseline, and on the tool run. signoff ran by hand on the tool run
without drc, which there takes about 90 minutes.

| Bar | Mode | Corner | Rerun (baseline) | Tool | Result |
|---|---|---|---|---|---|
| clk_ctrl spread, late (window 50 func) | func | SS | 199.0 | 18.3 | pass |
| balance, every clock, mode and corner | both | SS, FF | fails | passes | pass |
| lag at every channel | both | SS, FF | fails | passes | pass |
| hold between partitions and of the crossings | both | FF | passes | passes | pass |
| setup between partitions, WNS / TNS | func | SS | -117.7 / -977.5 | -160.9 / -3,343.4 | fail |
| setup between partitions, WNS | bypass | SS | +132.3 | +89.1 | fail |
| crossings inside the channels, setup WNS | func | SS | -143.4 | +2.6 | pass |
| area, chip standard cells | | | 23,212.5 | 23,213.7 | pass |

These are the figures of the first tool run (`runs/chip11.md`, section
8). signoff on the tool run passes placement, grid, routing, lvs
(1,255 s), parasitics, sdc and constrained, leaves corners, clocks and
exceptions open as on every run, and fails slack and electrical, as on
the baseline:

```
FAIL  slack        13 of 16 items passed, 168 s
        fail setup/func/SS: -0.13617 ns (at least 0), u_fe/ch_cmd_col[16] to u_ch2/cmd_col[0]; 48 of 1304 endpoints miss
        fail output_setup/func/SS: -0.23539 ns (at least 0), u_fe/div_phase to div_phase; 10 of 224 endpoints miss
        fail output_setup/bypass/SS: -0.10071 ns (at least 0), u_fe/host_req_ready to host_req_ready; 9 of 224 endpoints miss
FAIL  electrical   5 of 9 items passed, 168 s
        fail slew/func/SS: 37 pins over; worst host_rsp_data[9] 0.4464 ns (at most 0.32), host_req_ready 0.43 ns (at most 0.32)
```

On the tool run the trunk check, run by hand afterwards, finds the 4
mismatches of the first tool run (`runs/chip11.md`, section 8), with
the same lengths:

```
egeria_clk_ctrl_net1   2  76.2  74.1   -3 M3:62.6 M4:1.4 M5:9.2 M6:0.8    LAYERS 64.0 um off M6/M5
egeria_clk_ctrl_net2   2  75.9  73.1   -4 M3:43.0 M4:1.2 M5:11.1 M6:17.7  LAYERS 44.3 um off M6/M5
egeria_clk_ctrl_net24  2  51.3  45.0  -12 M3:0.0 M4:0.3 M5:37.6 M6:7.2    LENGTH
egeria_clk_ctrl_net7   2  25.6  22.7  -11 M2:0.0 M3:0.1 M4:0.1 M5:16.5 M6:6.0  LENGTH
```

The two M3 nets run north at x = 220.83 um in the channel between
u_ecc1 and u_fe, with their buffers at x = 223.02 um. In the routed
database the corridor's M5 tracks are held by the front end's host and
log buses (rsp_tag[11], [13] and [14], wr_data[40], log_tag[12]
between x = 219.7 and 222.7 um) and by the clk_host trunk (x = 222.68
and 224.27 um). The trunk's rule and corridor guides are given after
global routing, so those nets took the tracks first, and the detailed
router ran net1 and net2 on M3 at x = 222.31 um, inside the corridor's
footprint. A fix would keep the corridor's tracks free at global
routing, for example by a capacity adjustment over each corridor on
its two layers before global routing. It was not tried.

A later reading of the same databases does not support that cause.
The global-routing guides of 5_1_grt.odb put only eight nets on M5
across the corridor (x = 219.33 to 222.33 um, y = 50 to 100 um), the
two trunk nets, clk_host's two trunk nets and four bus bits, against
about 60 M5 tracks in its width, and none on M3. The routed DEF shows
what else lies there: an M5 supply pair of the top's grid at x = 221.70
and 221.89 um, with its M2-to-M5 via stacks every 0.54 um, runs the
corridor's length, and clk_ctrl's buffers stand at x = 223.02 um, on
clk_host's lane, 2.19 um east of clk_ctrl's own. The router kept both
nets on M3 at x = 222.31 um, between the supply pair and clk_host's M5
wire at x = 222.68 um, in runs of about 3.9 um joined by short jogs up
to M5. Which rule made the on-guide M5 route costlier was not found, so
the cause stays open, and the capacity adjustment is not pursued.

## 7 Fix and what follows

Routing (3 to 5.5 GB a run) and signoff (7 to 8.5 GB a run) cannot
share the machine in the numbers the target allowed. Commit bc62a46
routes the nine top runs side by side first (about 35 GB at most, as
measured here) and runs at most four judges at once (`judge/slot.py`).
Its time is estimated at eight to nine hours on this machine, which is
more than a session can hold with time to record it, so the next run
also needs a shorter path: the front end's views (70 and 88 minutes
here) and the judges' drc on the reruns, whose databases equal the
baselines' bit for bit, are the largest parts.

## 8 What was not run

drc ran to its end only on chip9-ecc2's tool run, and the routing
check's rules item did not run on it. chip11's baseline, its
floorplan condition and its comparison were not run, and neither was
signoff's logic run (macros, equiv, crossings) on chip9's and chip11's
tool runs. The reruns' judges of chip9 and chip9-ecc2 were stopped by
hand. The calibration test was not run.

## 9 Second run, started

The release target of commit 3ae0097 was started from a clean clone
into an empty build folder at 22:50:35 UTC on 2026-12-24, on the same
machine. Against commit e6b49b5 it routes every top run before any
judge, runs at most four judges at once, skips drc and lvs on a rerun
whose layout equals its baseline's, runs each judge after its signoff
run, writes the partitions' views one clock slew a session, and plans
chip9-ecc2's eco at the eco target. A clean-clone CI trial of commit
4b01518 and a second trial of commit 2928038 shared the machine with
it, so its stage times are longer than on a quiet machine.

At 00:37 UTC every master was routed, the channel's and both ECC
slices' views were written, and the two front ends' views had started
at 00:09 and 00:20. The base front end's views ended at 01:22, 73
minutes with eight slew sessions at a time under a load of 20 to 25,
against 70 minutes at the first run, so on this loaded machine the
split gained nothing. The run goes on past the end of this record, and
its figures follow in the next section when it ends.


## 10 Second run, stopped

The second run ended with the session that started it. The machine
was then laid anew, and its build folder did not survive, so the run
left no figures beyond those of section 9. It was not started again,
because the test chip's reset mend (`runs/reset-crossings.md`) changes
the RTL of mc_frontend and mc_channel, so every master of release 2.0
would have been hardened from RTL that is no longer the design's.

## 11 Third run, partitions

The release target of commit f1672b0, which holds the reset mend and
the engine's input register change, was started from a clean clone
into an empty build folder at 17:00:34 UTC on 2026-12-25. Beside it
the work build hardened the channel again (17:00 to 17:41) and then
ran chip9 and chip11 (`runs/reset-crossings.md`, section 9). The five
masters and their views were done at 18:32:54, 1 h 32 min after the
start, against 2 h 33 min at the first run.

The run was then stopped by hand (SIGSTOP on its processes) as it
began to place the three tops, because its nine top routes and the
work build's routes and signoff runs together would have gone past
the machine's 47 GB, the cause of the first run's stop. It was resumed
at 21:11, once the work build's runs had ended, and was placing and
routing the tops when this was written. Its processes end with the
session, and the target, run again in the same clone and build folder,
goes on from the last finished stage, since the stage stamps hash the
inputs' content.

Every .lib, .lef, .v and insertion file of the three view folders
(full, full-nch5, full-ecc2) is byte for byte that of the work build,
30 files in all. The slow views' digests are listed in the table below
(sha256, first 12 digits).

| View | Digest |
|---|---|
| full/mc_channel/mc_channel_slow.lib | dc4403a8ffc3 |
| full/mc_channel/mc_channel_fast.lib | c17c22313146 |
| full/mc_ecc/mc_ecc_slow.lib | 74a538271d4b (frozen) |
| full/mc_frontend/mc_frontend_slow.lib | e28530413d5f |
| full-nch5/mc_frontend/mc_frontend_slow.lib | 1876ab9d0bec |
| full-ecc2/mc_ecc/mc_ecc_slow.lib | 716a0f0b4706 |

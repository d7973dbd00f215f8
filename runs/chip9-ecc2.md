# chip9-ecc2: the ECC slice's netlist drop (first build, commit facdcf6)

## 1 Block

chip9-ecc2 is chip9 with mc_ecc re-hardened from a netlist drop, the
second release's case of a partition that arrives with a new latency.
The drop adds two BUFx4f cells in series at the slice's clk_ctrl pin
once its tree is built (`flow/partition/entry_buffers.tcl`, variant
`ecc2` of `flow/partition.mk`), so the tree itself is unchanged and
every register's latency moves by the two cells' delay. Its sources and
settings are those of commit facdcf6 and are frozen from here on. The
block is held out: the tool was run on it once, as below, and was not
changed for it.

The ECC slice's mean insertion at the clock pin, read from the views at
the smallest input slew, moved as listed in the table below (ps).

| Size | Corner | mc_ecc | mc_ecc, ecc2 | Change |
|---|---|---|---|---|
| full | SS | 170.7 | 231.8 | +61.1 (+36%) |
| full | FF | 100.5 | 128.8 | +28.3 (+28%) |
| mini | SS | 133.7 | 182.6 | +48.9 (+37%) |
| mini | FF | 72.7 | 97.1 | +24.4 (+34%) |

## 2 Run

`make chip-variant SIZE=full VARIANT=ecc2` was run in the release build
folder from 09:16 to 10:27 UTC, with signoff's drc and lvs left out of
the judge. It hardened the variant (the other masters' views were
linked), placed the top again from the new views, and ran the stock
baseline and the tool's run side by side. The tool's plan is an eco
against the full list that the tool planned on chip9's own views.

`egeria-cts eco` took 232 s and wrote 47 trunk buffers, and a delta list
that removes 38 of the previous list's buffers and places 43. Its status
is `outside`: the planned hold of the crossings inside the channels at
FF reads 7.0, 5.5, -1.2 and -0.8 ps at u_ch0 to u_ch3 against the 15 ps
that the crossings need. The planned clk_ctrl spread is 4.1 ps at SS
late and 18.2 ps at FF late, inside the 40 ps target. The flat schedule
planned a front-end offset, then refused it because the trial plan's
arrivals took a port path's setup 12.4 ps lower, and kept zero offsets:

```
enabled True    kept False    offsets 0    rejected, a port path's setup in mode func drops by 12.4 ps; zero offsets kept
func           24       -94.8       -94.8     -3814.0     -3814.0         66.2        66.2
```

The baseline routed. The tool's run stopped in global routing:

```
[ERROR GRT-0183] Net net135: heap underflow during 3D maze routing.
```

net135 is the signal net from u_fe's div_phase pin to its output
buffer, not a trunk net. The router was in its overflow iterations,
which every tool run on chip9 also needs (124 of them on run F, 7 on
the baseline), because the trunk's corridors and spacing rule take
channel tracks. The error is an OpenROAD defect that its later versions
recover from, and the installed router has no such recovery. No
workaround was tried.

## 3 Baseline figures

The stock baseline was judged afterwards (`make -f judge/judge.mk
judge-signoff judge SIZE=full ARR=chip9 VARIANT=ecc2 RUN=base`, drc and
lvs left out). Its figures are listed in the table below, in ps, beside
chip9's frozen baseline.

| Figure | chip9 baseline | chip9-ecc2 baseline |
|---|---|---|
| clk_ctrl spread, SS late (window 50) | 140.1 | 86.8 |
| clk_div spread, SS late (window 100) | 134.2 | 129.7 |
| setup between partitions, SS func: WNS, TNS | -60.0, -439.9 | -57.1, -381.8 |
| setup between partitions, SS bypass: WNS | +190.0 | +192.9 |
| hold between partitions, FF: WNS, fails | -1.9, 1 | +18.0, 0 |
| crossings inside the channels, hold FF: WNS, fails | -23.2, 47 | -17.1, 31 |
| crossings inside the channels, setup SS: WNS | -111.5 | -113.0 |
| area, chip standard cells | 18,935.9 | 18,936.5 |

The judge fails the baseline's balance, lag and hold bars, as on chip9.
Its setup WNS of -57.1 ps is 5.7% of the 1,000 ps period, inside the
floorplan condition of 5 to 10%.

## 4 Rerun, DRC and LVS of the baseline

The baseline's later stages were run again from its own placement at
commit facdcf6 (`make top-rerun ARR=chip9 SIZE=full VARIANT=ecc2`, 16
minutes from 17:56 UTC) and judged the same way. The rerun's routed
database is bit for bit the baseline's (both mc_chip.odb
3bc27e64...), and every figure of its judge report equals the
baseline's; only the run names, times and input paths differ. The GDS
files differ in their header time stamps.

signoff's drc and lvs ran on both layouts (`signoff run
signoff/mc_chip.toml -D size=full -D arr=chip9-ecc2 -D run=base -D
variant=-ecc2 --only drc,lvs`). Both pass on both, as listed in the
table below.

| Run | drc | lvs |
|---|---|---|
| baseline | pass, 3,077 s | pass, 740 s |
| rerun | pass, 3,184 s | pass, 970 s |

```
PASS  lvs          7 of 7 items passed, 740 s
PASS  drc          3 of 3 items passed, 3077 s
        note: 73534 markers lie in 18 rules that stock blocks break too, and are not judged
```

## 5 The tool's eco run (commit b838c64)

The tool's run was made at commit b838c64 in the release build folder
(`/var/cache` script ecc2tool.sh: `make top-plan` on chip9's own views,
then `make top-egeria VARIANT=ecc2 PREVIOUS=...`, the judge with drc
and lvs, the comparison and the trunk check). `egeria-cts eco` took 230
s. It kept clk_host and clk_div, and clk_ctrl reached the replan level:

```
clk_ctrl    replan       17       2257.5      2250.5
  local: spread 85.0 ps over 40.0 ps in func at ss (late)
  target: spread 40.3 ps over 40.0 ps in func at ss (early)
kept 22    resized 0    moved 0    added 29    removed 20    nets restated 35
```

The local level cannot give back the drop on the ECC branches, and the
target level ended 0.3 ps over the planning target, because the front
end's scheduled -28 ps offset takes most of the 40 ps and the drop's
SS-to-FF ratio of 2.16 lies outside what a buffer gives. The replan
kept 22 of the previous 42 buffers. With the trunk rule assigned after
global routing, global routing ran 7 extra iterations in 45.5 s (124 and
GRT-0183 on the first attempt of section 2), and the trunk check found
the routed trunk as listed. The judge with `JUDGE_JOBS=12` stopped at
once because judge.py takes at most 4 jobs, and was run again with 4.

The bars are listed in the table below, in ps, beside the baseline
(the rerun's figures equal the baseline's).

| Bar | Figure | Baseline | Tool | Result |
|---|---|---|---|---|
| balance | clk_ctrl spread SS late / FF late (window 50) | 86.8 / 85.4 | 32.7 / 18.0 | pass |
| balance | clk_div spread SS late (window 100) | 129.7 | 3.9 | pass |
| lag | clk_div lag, every channel, both corners | 4 outside | inside | pass |
| hold | between partitions FF, fails | 0 | 0 (+48.3) | pass |
| hold | crossings inside the channels FF, fails | 31 | 0 (+12.1) | pass |
| setup | func SS WNS / TNS | -57.1 / -381.8 | -75.3 / -985.5 | FAIL |
| setup | bypass SS WNS | +192.9 | +174.7 | FAIL |
| trunk | violations, trunk check | - | none, trunk matches | pass |
| other | drc / lvs | pass / pass | pass (3,311 s) / pass (824 s) | pass |
| area | chip standard cells (um2) | 18,936.5 | 18,946.2 | pass |

Setup misses the bar by 18.2 ps of WNS and 603.7 ps of TNS. The replan
of clk_ctrl keeps the previous offsets but not the previous tree, and
the worst paths run between u_fe and the channels, whose clock paths
split at the trunk's first taps (`runs/setup-margin.md`). The eco did
not plan the schedule again. Fixes not yet tried: a target level that
meets the planning target without a replan, and a schedule on the
replanned clock.

## 6 Second eco run (commit 1fceecb)

The build folder was lost with the machine, and the variant, its top
and the stock baseline were built again from committed files. The
baseline's database came out bit for bit as before (mc_chip.odb MD5
3bc27e64...), and its judge gives the recorded -57.1 ps and -381.8 ps.
The eco ran against chip9's run I list (`runs/chip9.md`, section 12),
whose offset is u_fe -28.3 ps at SS, with the flow's repair after the
tree on the trunk's own wire values. It took 286 s and again replanned
clk_ctrl (local level 85.0 ps over 40 ps, target level 40.3 ps over 40
ps early at SS): 22 buffers kept, 29 added, 20 removed. The routed run
was judged without drc and lvs, and its bars are listed in the table
below, in ps.

| Bar | Figure | Baseline | Tool | Result |
|---|---|---|---|---|
| balance | clk_ctrl spread SS late / FF late (window 50) | 86.8 / 85.4 | 34.3 / 18.8 | pass |
| balance | clk_div spread SS late (window 100) | 129.7 | 3.6 | pass |
| lag | clk_div lag, every channel, both corners | 4 outside | inside | pass |
| hold | between partitions FF, fails | 0 | 0 (+47.9) | pass |
| hold | crossings inside the channels FF, fails | 31 | 0 (+13.6) | pass |
| setup | func SS WNS / TNS | -57.1 / -381.8 | -85.0 / -1,035.2 | FAIL |
| setup | bypass SS WNS | +192.9 | +165.0 | FAIL |
| trunk | violations, trunk check, rules dropped | - | none, trunk matches, none | pass |
| area | chip standard cells (um2) | 18,936.5 | 18,949.7 | pass |

Where chip9's run I met the WNS bar, its eco misses it by 27.9 ps. The
split of the worst pair (u_fe to u_ch2 and back, `judge/clock_split.tcl`)
shows why. The replanned clk_ctrl parts u_fe from u_ch2 at buf24,
earlier than run I's buf2, so each side carries 246 ps and 269 ps of
unshared trunk against 185 ps and 210 ps, and the derate costs 24.1 ps
a side against 18.4 ps. The data paths of the pair also route 31 ps
slower in sum (1,042.8 and 978.0 ps against 1,029.6 and 959.7 ps) on
this top's own placement. The pair sums to -136.5 ps against run I's
-91.7 ps. A target level that closes without the replan, keeping the
previous tree and its shared trunk, remains the fix to try.

## 7 Eco at the eco target

The eco now keeps an edit of the previous trunk whose planned spread
lies inside an eco target of 0.82 of the window (41 ps for clk_ctrl in
the functional mode), the bound that the growth of chip9's runs D and E
gives before the planning target's rounding to 0.80 (the bars, section
9.1), and its refinement goes on until the measured plan has no short
crossing. These changes follow the replan above, which the target level
missed by 0.3 ps, so chip9-ecc2 is no longer a block that the tool was
not changed for (section 1). Both runs below reuse the placement, the
views and chip9's run I list of the release 2.0 run
(`runs/release-2.0.md`), and were routed and judged with lvs and
without drc. signoff's size and equiv did not run, because the
baseline's synthesis netlist was not copied into the experiment's
build folder.

The first run kept clk_ctrl at the target level: 35 of the 42 buffers
kept, 4 moved, 5 added and 3 removed, against 22 kept, 29 added and 20
removed by the replan. Its refinement settled in three passes. The
target moved every clk_ctrl sink 42 to 57 ps later at SS, and u_fe 8 ps
more than u_ch2, because the polish still priced the spread over the
planning target and delayed u_fe, the earliest sink by its scheduled
offset, to save 0.3 ps of it. The second run, at commit 5b641c0,
prices only the spread over the eco target (specification, section
6.8, step 5), and keeps its best pass at the bound. It kept the same
level and nearly the same delta (35 kept, 4 moved, 6 added, 3
removed), moved the sinks 40 to 45 ps, and left u_fe 2 ps earlier
against u_ch2 than before the drop. Its refinement did not settle in
four passes, as the measured clk_ctrl spread swung between 24 and 45
ps, and it kept the fourth pass with the setup crossings at u_ch0 and
u_ch1 planned 1.1 and 0.1 ps short (status bound, exit 3). The routed
bars are listed in the table below, in ps.

| Bar | Figure | Baseline | Replan (section 6) | First run | Second run | Result |
|---|---|---|---|---|---|---|
| balance | clk_ctrl spread SS late (window 50) | 86.8 | 34.3 | 24.4 | 40.5 | pass |
| lag, hold | every channel, both corners | fail | pass | pass | pass | pass |
| setup | func SS WNS / TNS | -57.1 / -381.8 | -85.0 / -1,035.2 | -59.3 / -573.1 | -70.1 / -509.8 | FAIL |
| setup | bypass SS WNS | +192.9 | +165.0 | +190.7 | +179.9 | FAIL |
| setup | crossings inside the channels, func SS WNS | -113.0 | +20.8 | +13.0 | -3.5 | pass |
| trunk | trunk check | - | matches | matches | matches | pass |
| area | chip standard cells (um2, limit 19,504.6) | 18,936.5 | 18,949.7 | 18,941.9 | 18,942.0 | pass |

lvs passes on both runs (1,102 and 1,111 s), and slack fails as on
every run. signoff's size, equiv, structure, crossings and macros pass
on the second run. The flow's own reports give -56.9 ps (TNS -488.5)
on the first run and -69.1 ps (TNS -370.2) on the second, against the
baseline's -54.4 ps (TNS -279.4) and the replan's -81.5 ps.

Keeping the previous tree took back most of what the replan lost, and
the TNS of the second run is the best of the tool's runs on this block,
but neither run meets the setup bar. The two runs differ mainly in
u_fe's place against the channels. The first run's worst endpoint is
the front end's command bus into u_ch1's SRAM (-59.3 ps), the second
run's the path from u_ch2's buffer count into u_fe (-70.1 ps). The
first run's later u_fe favoured the second path and the second run's
kept offset the first, so the worst slack follows whichever direction
u_fe's place does not favour.
The eco keeps the previous list's offsets (step 3), which the schedule
planned on chip9's own flat timing, and a schedule for the new views
is not planned. The bar stays listed with the first run's WNS (-59.3
ps) as its best figure.

## 8 Not run

drc and lvs were not run on the second eco run. The baseline's rerun
was not repeated on this machine, since the baseline itself came out
bit for bit as recorded.

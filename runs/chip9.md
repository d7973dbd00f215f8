# chip9 at full size: stock baseline, rerun and the tool's run

## 1 Runs

chip9 was built from the full-size views of the second hardening
(runs/partitions.md, section 10) with the committed arrangement
(flow/top/arrangements/chip9.toml: 40 um column channels, 569 x 255 um
die), with these commands:

```
make -f flow/top.mk top-base   ARR=chip9 SIZE=full TOP_CORES=5
make -f flow/top.mk top-rerun  ARR=chip9 SIZE=full TOP_CORES=5
make -f flow/top.mk top-egeria ARR=chip9 SIZE=full TOP_CORES=5
make -f judge/judge.mk judge-signoff judge SIZE=full ARR=chip9 RUN=... JUDGE_SIGNOFF_CHECKS=(all but drc)
```

The baseline and the rerun are those of commit 833e7b9 and the tool's
run that of commit 29cf009 (the later commit changed only the tool). The
rerun repeated every stage after placement from the baseline's
3_place.odb, and its 6_final.odb is bit for bit the baseline's, so the
noise between them is zero, as on mini. `egeria-cts build` took 224 s
and ended with status `bound`: its fourth refinement pass still measured
a clk_ctrl spread of 17.6 ps at SS against 12.9 ps planned. It placed 40
buffers. Detailed routing took 1,988 s on the baseline and 819 s on the
tool's run. The placements are in chip9-base.png and chip9-tool.png.

## 2 Two earlier pairs of runs

Two earlier pairs decided the flow. The first (commit a9a78c8) left the
nets between partitions unbuffered, because the partition models carry
no transition limit: the worst path, u_fe/ch_cmd_row[1] to
u_ch0/cmd_row[1], crossed 300 um with 1,753 ps of slew and 539 ps of
wire, and gave -177.5 ps (baseline) and -267.9 ps (tool) of
inter-partition setup at SS. The top SDCs now carry the library's 320 ps
limit, and the repair buffers those nets (1,300 repair cells on the
baseline). The second tool run of the pair after that (commit 833e7b9)
stopped the judge's flat timing, because the replay had moved the
clk_host_i port onto a new net, whose parasitics the netlist no longer
named (fixed in 29cf009).

## 3 Flow figures

The figures of the flow's final report (functional mode, partition
models, SPEF per corner, no derate) are listed in the table below, in ps.

| Figure | Baseline | Tool run |
|---|---|---|
| inter-partition setup WNS, TNS at SS | -25.4, -140.2 | -81.0, -563.1 |
| inter-partition setup failing endpoints, SS | 10 | 21 |
| inter-partition hold WNS, FF | 92.0 | 134.3 |
| clk_ctrl at the partition pins, SS: earliest, latest, spread | 268.4, 450.8, 167.1 | 369.6, 410.1, 27.1 |
| clk_div at the partition pins, SS: earliest, latest, spread | 708.3, 892.3, 164.0 | 819.8, 866.1, 23.7 |
| top-level cells, area (um2) | 4,186, 505.6 | 4,519, 528.6 |
| hold buffers at the top | 2,551 | 2,925 |
| routing violations | 0 | 0 |

## 4 Judge

The judge read each run's files in fresh sessions, one corner a session,
with a 5% early and late derate (specification, section 10.1), and
`make compare` set the tool's run against the baseline and the rerun.
Its bar lines and the main figures are listed in the table below, in ps
(functional mode; bypass in the compare record).

| Bar | Baseline (= rerun) | Tool run | Result |
|---|---|---|---|
| balance, clk_ctrl spread SS late / FF late (window 50) | 204.7 / 149.3 | 22.9 / 8.6 | pass |
| balance, clk_div spread SS late / FF late (window 100) | 157.2 / 110.8 | 23.5 / 20.2 | pass |
| lag, pin lag SS late (window 340 to 500) | 302.2 to 463.6 | 455.8 to 507.2 | FAIL at u_ch2 |
| lag, pin lag FF late (window 180 to 280) | 165.3 to 284.0 | 261.8 to 288.8 | FAIL at u_ch2, u_ch3 |
| hold, flat, FF: failing endpoints | 45 | 130 | FAIL |
| setup between partitions, flat, SS: WNS, TNS | -192.9, -15,536 | -232.3, -29,370 | FAIL |
| setup of clk_ctrl/clk_div crossings inside the channels, SS: WNS, TNS | -138.4, -10,203 | +28.8, 0 | pass |
| trunk: violations, worst slew SS | 0, 256.9 | 0, 104.5 | pass |
| other checks: failing items of the signoff check slack | 3 | 4 | FAIL |
| area, chip standard cells (um2, limit +3%) | 19,055.7 | 19,078.7 | pass |

Every hold failure is a clk_ctrl to clk_div path inside a channel at FF:
u_ch2 -28.2 ps (71 endpoints), u_ch3 -25.3 ps (57), u_ch0 -3.0 ps (2).
The tool planned the lag at 413 to 422 ps at SS and 230 to 238 ps at FF,
near the windows' centres. The judge's late clk_div arrival and early clk_ctrl arrival
carry 5% each of about 490 and 230 ps of latency at FF, which adds about
35 ps to the lag that a hold check inside a channel sees; the channels
keep 25 ps of hold at the FF maximum (runs/partitions.md, section 10).
u_ch2 and u_ch3 also sit 45 ps later in lag than u_ch0 and u_ch1 in the
judge's reading, which the tool's plan did not show. The window of the
specification does not allow for the derate, so the derivation must take
it in (known issue).

The stock tree's skew gave u_ch0 a late clock, which the worst paths
between partitions (u_fe to u_ch0 command bits) need. The tool balanced
the totals and took that skew away, so setup between partitions got
worse by 39 ps of WNS; its schedule saw those paths at +44.7 ps on the
placed database, where the signal wires are estimated with the trunk's
M5 resistance and capacitance, and moved no clock. Inside the channels
the crossings gained 167 ps of WNS.


## 5 Trunk check

`make top-trunk-check RUN=base` fails on the stock trunk with 83
mismatches (every planned buffer and net missing). On the tool's run
every buffer is where the list put it, and three nets are flagged:

```
egeria_clk_ctrl_net13     2       30.1       27.0      -10 M3:0.0 M4:0.0 M5:21.7 M6:5.3             LENGTH
egeria_clk_ctrl_net3      3      186.6      186.8       +0 M2:2.3 M3:1.8 M4:73.6 M5:60.3 M6:48.8    LAYERS 77.7 um off M6/M5
egeria_clk_ctrl_net9      2       25.9       22.8      -12 M3:0.0 M4:0.0 M5:8.7 M6:14.1             LENGTH
```

The corridor guides are applied after global routing and the detailed
router still took 74 um of one net on M4.

## 6 Floorplan condition

The specification asks for a baseline inter-partition setup WNS at SS
between -50 and -100 ps (section 10.3). The flow's own report gives
-25.4 ps and the judge's flat timing with its 5% derate -192.9 ps, so the
condition is not met on either reading, and chip9's sources and
settings are not frozen. Both runs were compared on this floorplan all
the same.

## 7 Not run

DRC was left out of the full-size signoff runs, because klayout's
windowed deck takes over half an hour on mini's die already. The
calibration test was run on mini only.

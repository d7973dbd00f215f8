# Mini: the tool end to end against the stock baseline

## 1 Runs

Mini was built from the views of the second hardening (runs/partitions.md,
section 10) with `make -f flow/top.mk top-base` and `top-egeria` at
`ARR=chip9 SIZE=mini`. Both runs carry the top SDCs' 320 ps transition
limit and the post-tree repair with the raised buffer cap. The flow state
is that of commit 29cf009 for the tool's run and 833e7b9 for the
baseline, whose stages did not change after it. `egeria-cts build` took
49.3 s and placed 31 buffers on 34 nets (status ok, measured spread inside
the planning target after two refinement passes). The picture of the
tool's run is mini-chip9-tool.png.

The tool's run went through three versions on the way, each of which
decided something:

| Version | Change | Finding |
|---|---|---|
| 1 | first end-to-end run (commits aed377f and 7038ff8) | calibration test: 32 of 38 stages at SS outside 5%, the plan 5 to 27% slow; trunk check crashed (double free in its wire decoder), then found 4 short nets and 2 nets partly on M2/M4 |
| 2 | wire RC fitted to the extracted trunk (commit a9a78c8) | 11 of 42 stages at SS outside 5%, the plan up to 17% fast |
| 3 | port-driven trunk net keeps the port's name (commit 29cf009) | the judge's flat timing reads the run; the first two versions stopped it with "unannotated driver clk_host_i" |

## 2 Flow figures

The figures of the flow's final report (functional mode, no derate) are
listed in the table below, in ps.

| Figure | Baseline | Tool run |
|---|---|---|
| inter-partition setup WNS, SS | +207.7 | +176.8 |
| inter-partition hold WNS, FF | +71.5 | +66.9 |
| hold WNS, all paths, FF | +28.1 | +28.3 |
| top-level cells, area (um2) | 613, 52.8 | 651, 59.5 |
| routing violations | 0 | 0 |

The tool's prediction for its own run is listed in the table below, in
ps (functional mode, report.txt).

| Clock | Spread SS | Spread FF | Lag at the channels SS | Lag FF |
|---|---|---|---|---|
| clk_ctrl | 14.0 | 14.9 | | |
| clk_div | 0.3 | 0.1 | 280.9 to 281.5 (window 190 to 350) | 137.2 to 138.8 (window 90 to 190) |

## 3 Trunk check and calibration

`make top-trunk-check RUN=base` fails on the baseline, as it must: every
one of the planned buffers and nets is missing from the stock tree (65
mismatches). On the tool's run every buffer is where the list put it,
with its master, and three short nets are flagged for length:

```
egeria_clk_ctrl_net11     2       16.7       14.7      -12 M3:0.0 M4:0.2 M5:11.1 M6:3.4             LENGTH
egeria_clk_ctrl_net15     2       19.0       16.2      -14 M3:0.0 M4:0.0 M5:10.1 M6:6.1             LENGTH
egeria_clk_div_net5       2       18.3       14.4      -21 M3:0.0 M4:0.1 M5:10.9 M6:3.4             LENGTH
```

The router took 2 to 4 um off corridors of 17 to 19 um, which the
check's 10% rule counts as a mismatch.

The calibration test (tests/calibration) fails: 9 of 42 stages at SS and
17 of 42 at FF differ from the routed chip by more than 5%. At SS the
plan is now mostly within a few percent, with the outliers short stages
up to 17% fast; at FF the plan is 5 to 15% fast on most stages, which
the wire figures (one RC set for both corners) cannot explain, so the
cell delay model at FF is the next suspect.

## 4 Judge

Both runs were judged with signoff's checks, DRC included, and compared
with `make compare SIZE=mini ARR=chip9`. No rerun was judged at this size,
so the other checks allow no noise; an unedited rerun of the first mini
baseline was bit for bit the same (runs/top-mini.md). Every bar passes.
The main figures are listed in the table below, in ps (functional mode).

| Bar | Baseline | Tool run | Result |
|---|---|---|---|
| balance, clk_ctrl spread SS late / FF late (window 50) | 61.3 / 46.6 | 17.7 / 18.9 | pass |
| balance, clk_div spread SS late / FF late (window 100) | 29.7 / 23.1 | 4.1 / 3.2 | pass |
| lag, pin lag SS late (window 190 to 350) | 270.3 to 283.7 | 300.0 to 307.8 | pass |
| lag, pin lag FF late (window 90 to 190) | 142.0 to 157.3 | 145.8 to 153.3 | pass |
| hold, flat, both corners: failing endpoints | 0 | 0 | pass |
| setup between partitions, flat, SS: WNS | +91.8 | +104.4 | pass |
| setup of crossings inside the channels, SS: WNS | +305.3 | +330.4 | pass |
| trunk: violations, worst slew SS | 0, 185.3 | 0, 83.3 | pass |
| other checks: failing items, every check | same on both | same on both | pass |
| area, chip standard cells (um2, limit +3%) | 3,730.5 | 3,737.2 | pass |

The balance bar fails on the baseline (61.3 ps against 50 ps at SS) and
passes with the tool. The checks sdc, constrained, exceptions and
electrical fail alike on both runs, for the reasons listed in the README.

## 5 Second pair, partitions with facing pins and the derated tool

Mini was run again after the partitions were rebuilt with their pins on
the edges facing their neighbours (runs/partitions.md, section 11), and
the tool timed with the bars' 5% derate and the platform's signal-wire
values (commit 65a13f4). The baseline and the tool's run were made with
`make top-base` and `make top-egeria` on 4 and 3 cores beside other
runs, and judged with every signoff check but drc. `egeria-cts build`
took 102 s and ended with status ok. The main figures are listed in the
table below, in ps (functional mode).

| Bar | Baseline | Tool run | Result |
|---|---|---|---|
| balance, clk_ctrl spread SS late (window 50) | 55.2 | 29.5 | pass |
| balance, clk_div spread SS late (window 100) | 9.0 | 5.4 | pass |
| lag, pin lag SS late (window 190 to 350) | 260.2 to 269.1 | 268.0 to 284.7 | pass |
| lag, pin lag FF late (window 90 to 190) | 134.7 to 144.2 | 139.6 to 147.7 | pass |
| hold, flat, both corners: failing endpoints | 0 | 0 | pass |
| setup between partitions, flat, SS: WNS | +128.1 | +71.2 | FAIL |
| setup of crossings inside the channels, SS: WNS | +407.0 | +379.1 | FAIL |
| area, top-level standard cells (um2) | 52.6 | 55.6 | pass (chip) |

The worst path in both runs is u_fe's command slot count register to
u_ch0's command-queue SRAM address. Its data path is the same in both
(839.8 ps from the launch clock). The stock tree clocked u_fe 42 ps
before u_ch0 (totals 306.2 and 348.1 ps), which that path needs, and the
tool clocked them within 3 ps of each other. The tool's schedule did
move u_fe by -14 ps, but the refinement did not hold the offset: the
routed totals came out 2.6 ps the other way. The schedule is confined to
the planning target (20 ps of the 50 ps window, specification section
9.1), so it could not have matched the stock tree's 42 ps in any case.
The trunk check flags 2 short nets (egeria_clk_ctrl_net20 22% and
egeria_clk_ctrl_net9 10% shorter than their corridors).

## 6 Third tool run, with the trunk spacing rule and refitted wire

A study of chip9's first tool run (runs/chip9.md) found signal nets
routed beside the trunk, which the planner's per-layer figures cannot
see. The replay now gives every trunk net a double-spacing rule (commit
73b8db0). Mini's tool run was routed once with the rule and the old wire
figures, `flow/top/fit_wire.py` refitted them on that run (commit
a402c13: capacitance residual 0.41 fF RMS over 28 nets against 1.27 fF
without the rule), and the tool ran again with them against the same
baseline. `egeria-cts build` took 66 s, status ok.

| Figure | Baseline | Run of section 5 | This run |
|---|---|---|---|
| clk_ctrl spread SS late (window 50) | 55.2 | 29.5 | 26.2 |
| clk_ctrl spread FF late (window 50) | 44.7 | 14.9 | 21.5 |
| lag SS late, u_ch0 to u_ch3 (window 190 to 350) | 260.2 to 269.1 | 268.0 to 284.7 | 281.2 to 289.1 |
| setup between partitions, flat, SS: WNS | +128.1 | +71.2 | +111.6 |
| u_fe total minus u_ch0 total, SS late | -42.0 | +2.6 | -14.1 |
| top-level standard cells (um2) | 52.6 | 55.6 | 59.0 |

The schedule's -11.9 ps offset on u_fe now survived routing (-14.1 ps
measured against -14.8 planned), and setup rose by 40 ps, still 16.5
ps short of the baseline's, whose stock tree clocked u_fe 42 ps early by
chance. Every other bar passes.

The calibration test did not improve: with the refitted figures 20 of
43 stages at SS and 24 of 43 at FF lie outside 5%, most of them 5% to 9%
faster in the plan than routed (7 of 36 and 12 of 36 with the earlier
figures on the run with the rule, those slower in the plan). A fit on
this run gives M5 23.8 ohm/um and 0.084 fF/um and M6 16.3 ohm/um and
0.106 fF/um, within 6% of the configured values, so the remaining error
lies in the stage model (buffer delay and pin load) more than in the
wire figures, and was not refitted again. The trunk check flags four
nets, three short ones 15% to 20% shorter than their corridors and
egeria_clk_ctrl_net8 17% longer.

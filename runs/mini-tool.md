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

# Release 1.0: chip9 at full size from a clean checkout

## 1 Run

Release 1.0 is commit 4a75f1a. A clean clone of it was made into an
empty folder, and `make chip SIZE=full` was run there once, at 16:15
UTC on 2026-12-22, on this machine's 15 cores. The target hardens the
three partitions, writes their views, places the top, runs the
baseline, the rerun and the tool's run side by side, signs off and
judges all three with DRC included, compares them, and runs the trunk
checks and the calibration test. Other work shared the machine for the
first 80 minutes (two full-size signoff runs in a working folder).

The three masters came out with the same LEF and netlist as before. The
baseline's and the rerun's 6_final.odb have digest d59a50f23f2b, the
frozen baseline of `runs/chip9.md`, section 8.3, and the tool's run
4e0a1df9c590, the tool run of section 8.4 bit for bit. The later tool
commits (a4a00b7 and after) change the schedule's path figures but keep
zero offsets on chip9, so they give the same change list.

## 2 Stage times

The wall-clock time of each stage is listed in the table below.

| Stage | Time |
|---|---|
| partitions, side by side (synthesis to views) | 80 min |
| of which mc_frontend's views | 46 min |
| top synthesis to placement | 3.3 min |
| baseline, rerun and tool's run, side by side | 16.6 min |
| `egeria-cts build` (the tool's own run) | 125 s |
| detailed routing: baseline, rerun, tool's run | 911 s, 919 s, 409 s |
| signoff and judge of all three, side by side | 65 min |
| of which DRC: baseline, rerun, tool's run | 3,649 s, 3,651 s, 3,589 s |

The tool's own run took 125 s against the 30-minute aim. The tool's top
run from its change list to the final report took under 17 minutes.

## 3 Bars

The judge read each run in fresh sessions, one corner a session, with
the 5% derate. Each bar per mode and corner is listed in the table
below for the baseline, the rerun and the tool's run (ps, area in um2).

| Bar | Mode | Corner | Baseline | Rerun | Tool | Result |
|---|---|---|---|---|---|---|
| balance, clk_ctrl spread late (window 50 func, 62.5 bypass) | func, bypass | SS | 140.1 | 140.1 | 23.8 | pass |
| balance, clk_ctrl spread late | func, bypass | FF | 107.8 | 107.8 | 10.4 | pass |
| balance, clk_div spread late (window 100 func, 125 bypass) | func, bypass | SS | 134.2 | 134.2 | 28.2 | pass |
| balance, clk_div spread late | func, bypass | FF | 93.2 | 93.2 | 13.3 | pass |
| lag at every channel (340 to 500 SS, 180 to 280 FF) | both | SS, FF | u_ch2, u_ch3 outside | same | inside | pass |
| hold between partitions, failing endpoints | both | FF | 1 (-1.9) | 1 | 0 (+58.9) | pass |
| hold of the crossings inside the channels, failing | both | FF | 47 (-23.2) | 47 | 0 (+6.9) | pass |
| setup between partitions, WNS / TNS | func | SS | -60.0 / -439.9 | same | -93.7 / -1,496.4 | FAIL |
| setup between partitions, WNS | bypass | SS | +190.0 | same | +156.3 | FAIL |
| setup of the crossings inside the channels, WNS | func | SS | -111.5 | same | -9.4 | short |
| trunk: violations / worst slew | both | SS | 0 / 215.0 | same | 0 / 98.9 | pass |
| placement | - | - | legal | legal | legal | pass |
| other checks, failing items (slack) | - | - | 5 | 5 | 4 | pass |
| area, chip standard cells (limit 19,504.0) | - | - | 18,935.9 | 18,935.9 | 18,944.1 | pass |

## 4 signoff

signoff ran every check of the top on all three runs, DRC with the
kit's deck included. The failing or open items per check are listed in
the table below. Every check is equal on the baseline and the rerun, and
none is worse on the tool's run, so the other-checks bar passes.

| Check | Baseline | Rerun | Tool run |
|---|---|---|---|
| drc, lvs, placement, grid, routing, parasitics, electrical, sdc, constrained | pass | pass | pass |
| macros, equiv, structure, size | pass | pass | pass |
| antenna | not applicable (the kit has no antenna rules) | same | same |
| slack, failing items | 5 | 5 | 4 |
| corners, clocks | open, no typical corner | same | same |
| exceptions | open, clock groups that only flat timing needs | same | same |
| crossings | fail, 2 items (the four reset ports unlisted) | same | same |

The tool's run has no hold item in slack, where the baseline and the
rerun miss hold at 23 DRAM inputs in bypass at FF. crossings fails at
this commit because signoff's logic file listed no crossing for the
asynchronous reset ports; commit 9f82401 lists them, and crossings then
passes on the same baseline.

`make chip` stopped after the comparison, with status 2, because the
target ran the comparison through make, which turns compare.py's exit
status 1 (a bar failed) into 2. The trunk checks and the calibration
test were then run by hand from the same checkout, with the results of
section 5. The target now calls compare.py directly.

## 5 Trunk check and calibration

The trunk check fails on the baseline with 81 mismatches, as it must,
and flags one net on the tool's run (egeria_clk_ctrl_net10, 27.6 um
planned, 24.4 um routed). The calibration test fails on 41 of 50 stages
at SS and 30 of 50 at FF. Both are listed misses, so `make chip` prints
them and goes on.

## 6 What is met

The tool meets balance, lag, hold, trunk and area in both modes at both
corners, and takes the hold misses inside the channels from 47 to none.
It misses the setup bar between partitions in both modes: the stock
tree's skew toward the channels, 33 to 75 ps, favours the paths from
the front end by more than the 50 ps balance window leaves the
schedule, and the trunk's routed totals put the channels 18 to 23 ps
earlier than its plan (`runs/chip9.md`, sections 8.4 and 8.6). The
known issues of README.md list the bar with its attempts.

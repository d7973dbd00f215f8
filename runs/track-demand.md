# Track demand of the trunk in global routing (chip9 and chip9-ecc2)

## 1 Design and symptom

The trunk's nets carry the rule egeria_trunk, made at replay with twice
the default spacing on M5 and M6 and the default width. Every tool run
on chip9 spent far longer in global routing than the baseline: run F
took 287 s in `global_route` against 14 s, with 124 overflow iterations
against 7, and the router dropped the rule of four trunk nets
(GRT-0273). chip9-ecc2's tool run stopped in the same iterations with
GRT-0183 on net135, the div_phase output net.

All figures below come from `make -f flow/top.mk top-track-use`, which
routes a copy of a run's clock-step database (4_cts.odb) twice with the
flow's own loading and arguments: once with `-congestion_iterations 0`,
which gives the overflow the iterations start from, and once with the
flow's `GLOBAL_ROUTE_ARGS`. `flow/top/track_use.py` then counts each
layer's demand per channel from the router's segments and checks it
against the router's own demand per layer (within 2%). The databases
were copies of the release build folder's chip9 and chip9-ecc2 runs of
commit 3af9321 (chip9's tool run is run F), taken into a scratch folder
outside the repository. The reruns reproduce the flow's logs: the same
clock net counts, the same iteration counts and the same four nets in
the same order.

## 2 Measurements

The router's figures per run are listed in the table below. The
overflow before the iterations is the router's 3D overflow per layer
(M6 and M7 carry none). The 2D overflow is the router's total after the
first extra iteration, which is what the iterations work on.

| Run | 3D overflow before the iterations, M2 / M3 / M4 / M5 | 2D overflow | Extra iterations | `global_route` | Rule dropped (GRT-0273) |
|---|---|---|---|---|---|
| chip9 base | 1,101 / 698 / 1,597 / 15 | 2,407 | 7 | 12.2 s | none |
| chip9 tool (run F) | 1,101 / 457 / 1,365 / 4 | 3,881 | 124 (29, 29, 29, 29, 8) | 269.8 s | egeria_clk_div_net18, egeria_clk_ctrl_net8, egeria_clk_ctrl_net21, egeria_clk_ctrl_net7 |
| chip9-ecc2 base | 1,066 / 692 / 1,632 / 15 | 2,407 | 7 | 11.6 s | none |
| chip9-ecc2 tool | 1,101 / 456 / 1,400 / 138 | 3,882 | 124, then GRT-0183 | 267.3 s | egeria_clk_div_net14, egeria_clk_ctrl_net11, egeria_clk_ctrl_net30, egeria_clk_ctrl_net9 |

The 3D overflow before the iterations is nearly the same with and
without the trunk. Its share in the channels lies in V4, on M2 (700)
and M4 (1,365), where the placement blockage at x 436.7 to 456.7 um,
y 139.9 to 201.2 um obstructs M2 to M7, and the rest lies over the
partitions. It clears in the baseline's 7 iterations. The times are of
single runs on a machine shared with other long runs (load about 25 on
15 cores), so they vary by a few seconds. The
tool's extra 1,474 of 2D overflow is not in that table, because the
router adds it in its 2D graph only.

The channels are the gaps between the placed partition boxes: a
vertical channel between each pair of partition columns and at each die
edge (V0 to V5, from west to east, full die height), and a horizontal
channel for each gap inside a column (H1 to H5 for the columns of u_ch0
and u_ch1, u_ecc0 and u_ecc1, u_fe, u_ecc2 and u_ecc3, u_ch2 and u_ch3,
gaps numbered from the south). Their use on chip9 after routing is
listed in the table below, in percent of the tracks that blockages
leave, for the baseline, run F and run F with the cut of section 5. The trunk's own
share on run F is in parentheses where it reaches 0.05%. The channels
H1.0, H2.2, H4.2, H5.0 and H5.2 stay under 0.1% on every layer.

| Channel | M2 | M3 | M4 | M5 | M6 | M7 |
|---|---|---|---|---|---|---|
| V0 | 1.4 / 1.4 / 1.4 | 0.5 / 0.5 / 0.5 | 1.2 / 1.2 / 1.2 | 0.0 / 0.2 / 0.1 (0.2) | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| V1 | 1.4 / 1.2 / 1.3 | 1.0 / 0.9 / 0.9 | 5.1 / 5.3 / 5.1 (0.1) | 2.8 / 3.0 / 2.9 (0.2) | 1.1 / 1.0 / 1.1 | 1.1 / 1.0 / 1.1 |
| V2 | 1.1 / 1.9 / 1.0 | 1.0 / 1.1 / 0.9 | 5.5 / 4.7 / 5.6 (0.2) | 4.3 / 4.5 / 4.3 (0.4) | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| V3 | 1.1 / 0.9 / 1.1 | 0.5 / 0.4 / 0.5 | 4.7 / 5.1 / 4.7 (0.1) | 3.8 / 3.8 / 3.8 (0.2) | 0.9 / 0.8 / 0.9 | 1.2 / 1.1 / 1.2 |
| V4 | 1.1 / 1.7 / 1.1 | 1.5 / 1.7 / 1.5 | 5.9 / 5.5 / 5.9 (0.1) | 3.7 / 4.2 / 3.9 (0.2) | 1.6 / 1.3 / 1.6 | 1.4 / 0.9 / 1.4 |
| V5 | 2.0 / 2.0 / 2.0 | 0.2 / 0.3 / 0.3 | 0.9 / 0.9 / 0.9 | 0.0 / 0.2 / 0.1 (0.2) | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| H1.1 | 0.2 / 0.2 / 0.2 | 0.0 / 0.0 / 0.0 | 0.1 / 0.6 / 0.6 (0.6) | 0.1 / 0.1 / 0.1 (0.1) | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| H1.2 | 0.0 / 0.1 / 0.0 (0.1) | 0.0 / 0.0 / 0.0 | 0.0 / 0.1 / 0.2 (0.1) | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| H2.0 | 0.5 / 0.3 / 0.3 | 0.1 / 0.0 / 0.0 | 0.2 / 0.3 / 0.3 (0.3) | 0.1 / 0.1 / 0.1 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| H2.1 | 9.0 / 8.9 / 8.9 | 0.9 / 0.5 / 0.9 | 0.2 / 0.3 / 0.3 (0.3) | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| H3.0 | 0.3 / 0.2 / 0.2 | 0.1 / 0.0 / 0.0 | 0.2 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| H3.1 | 1.2 / 1.3 / 1.3 | 6.1 / 6.3 / 6.2 | 0.6 / 0.9 / 0.9 (0.3) | 1.3 / 1.2 / 1.2 (0.1) | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| H4.0 | 0.3 / 0.3 / 0.3 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| H4.1 | 7.6 / 8.5 / 7.5 | 0.7 / 0.9 / 0.8 | 1.6 / 0.6 / 1.7 (0.3) | 0.2 / 0.2 / 0.2 | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |
| H5.1 | 0.5 / 0.4 / 0.4 | 0.0 / 0.0 / 0.0 | 0.0 / 0.2 / 0.2 (0.2) | 0.1 / 0.1 / 0.0 (0.1) | 0.0 / 0.0 / 0.0 | 0.0 / 0.0 / 0.0 |

No channel is above 9% on any layer, and the trunk takes at most 0.6%.
chip9-ecc2 reads the same within 0.5% (its tool run leaves no segments,
since routing stopped). The global router puts the trunk mostly on M4
and M5, the lowest clock layers, while the corridors put it on M6 and
M5 after global routing, so this is not the demand that the detailed
router meets.

## 3 Cause

The four nets of each tool run end at a partition clock pin on M5 that
lies in a gcell wholly inside the partition. The bottom edges of u_ch0
and u_ch2 (y = 154.464 um) sit 6 nm under the gcell line at 154.47 um,
and those of u_ch1 (42.162 um) and u_ch3 (42.144 um) under the line at
42.18 um, while the pins are 42 nm inside the edge. The only track into
such a gcell is the pin's own M5 track, which the router releases
through the partition's obstruction: on the edge into u_ch2/clk_ctrl's
gcell the grid holds 12 M5 tracks, of which 11 are blocked. The u_ecc1
pin on a bottom edge has 4 free tracks there, because its gcell line
lies outside the partition.

The router charges a rule net its largest track cost on every 2D edge,
2 tracks here (ceil((24 + 48) / 48) on M5, ceil((32 + 64) / 64) on M6),
and charges 100 times that where no layer has the room. Each of the
four nets therefore carries 200 of overflow on two edges that no
reroute can avoid, 1,600 in all, which is the difference between 3,881
and 2,281 in section 4. The router's congestion report at iteration 20
of run F reads:

```
violation type: Vertical congestion
	srcs: net:egeria_clk_ctrl_net7
	comment: capacity:1 usage:200 overflow:199
	bbox = (528.3900, 153.9000) - (528.9600, 154.4700) on Layer -
```

After 29 iterations the router drops the rule of the rule net with the
most congested edges and starts again. Before its first drop it listed
egeria_clk_div_net18 with 5 edges, egeria_clk_ctrl_net8 with 3 and
egeria_clk_ctrl_net21 and egeria_clk_ctrl_net7 with 2, and it took them
in that order, one round each. On chip9-ecc2 the last round's 3D maze
routing, which the router widens once it has dropped a rule, stopped on
net135 with GRT-0183.

The database keeps the rule on the dropped nets, and the detailed router
applies it. On run F's routed database no trunk wire has another net's
wire closer than the rule's spacing (48 nm on M5, 64 nm on M6), the four
dropped nets included, and the nearest neighbours are 72 nm away (a
probe outside the repository, reading every M5 and M6 wire shape).

## 4 Attribution

Each trunk choice was changed alone on a copy of run F's 4_cts.odb
(`TRACK_EDIT`), and the results are listed in the table below. Lanes
and guide width both act through the corridor, which the route step
turns into guides only after global routing, so one experiment covers
both. Stage length was not tried, since the overflow sits at the
partition pins and not along the stages.

| Change | 2D overflow | Extra iterations | `global_route` | Rule dropped |
|---|---|---|---|---|
| none (run F) | 3,881 | 124 | 269.8 s | 4 nets |
| rule removed from every trunk net | 2,281 | 6 | 11.9 s | none |
| rule removed from the four nets only | 2,281 | 6 | 12.6 s | none |
| spacing on M6 only | 3,881 | 124 | 272.5 s | the same 4 nets |
| spacing on M5 only | 3,881 | 124 | 266.1 s | the same 4 nets |
| corridors removed (lanes and guides) | 3,881 | 124 | 267.6 s | the same 4 nets |

Spacing on one layer does not help, because the 2D charge is the
rule's largest cost on any layer. Only the rule itself, on nets that end
at such a pin, makes the iterations.

## 5 Cut

The rule is still made at replay, but each trunk net now only records
it (property egeria_rule), and `egeria::apply_rule` assigns it in the
route step's post-global-route hook (`flow/top/tool_guides.tcl`), after
the corridors have replaced the global router's trunk guides and before
the detailed router reads them. The global router then sees default
trunk nets, whose routes it discards anyway, and the detailed router
spaces the trunk by the rule as before. The router's settings and the
baselines are unchanged.

The clock step was rerun on a copy of run F's 3_place.odb with the
changed replay and the existing change list (ORFS `do-cts`, 42
buffers and 45 nets applied, the same repair as run F), and then routed.
The figures are listed in the table below against the baselines.

| Run | 2D overflow | Extra iterations | `global_route` | Rule dropped | GRT-0183 |
|---|---|---|---|---|---|
| chip9 base | 2,407 | 7 | 12.2 s | none | no |
| chip9 tool, cut | 2,281 | 6 | 10.0 s | none | no |
| chip9-ecc2 base | 2,407 | 7 | 11.6 s | none | no |
| chip9-ecc2 tool, cut | 2,281 | 7 | 10.9 s | none | no |

Inside the flow's route step on chip9 (ORFS `do-route`, 2 threads, on a
loaded machine) the whole global-route stage took 54 s against run F's
316 s and the baseline's 42 s, and detailed routing ended with 0
violations, as on run F. The trunk check passes on that route, every
trunk net carries egeria_trunk, and no trunk wire has a neighbour inside
the rule's spacing. The routed trunk length is 3,583.9 um against run
F's 3,582.3 um, with no net more than 0.6 um apart.

## 6 Cost in coupling and RC

The cut leaves every trunk wire at the rule's spacing in the detailed
route, as measured above, so the corridor RC that parasitics.py builds
from wire.M5 (0.086 fF/um) and wire.M6 (0.105 fF/um) still holds. The
alternatives would not have kept it. By the platform's extraction
patterns a neighbour on M5 couples 0.113 fF/um at 24 nm and 0.067 fF/um
at 48 nm, and on M6 about 0.123 fF/um at 32 nm and 0.067 fF/um at 64 nm.
A signal wire on the next track beside an unruled trunk run thus adds
about 0.046 fF/um on M5 and 0.056 fF/um on M6 per side, some 53% of the
calibrated value. Dropping the rule on the nets that end at a partition
pin would have exposed 339 of chip9's 1,523 um of trunk M5 to that.

## 7 Trunk check

The check now also reads the run's global-route log
(`EGERIA_GRT_LOG`, which `top-trunk-check` sets to the run's
5_1_grt.log) and the routed database. A trunk net that the log names in
GRT-0273, or that carries no rule or another rule in the database, is a
mismatch. A log that holds a router error, no final congestion report or
an unparsed GRT-0273 line stops the check with status 2. Its results on
the inputs tried are listed in the table below.

| Input | Result |
|---|---|
| run F, 6_final.odb and 5_1_grt.log | 4 mismatches, `RULE DROPPED (GRT-0273)` on the four nets |
| chip9-ecc2 tool, 5_1_grt-failed.odb and its log | status 2: routing stopped with GRT-0183 |
| chip9 tool with the cut, 5_route.odb and its log | trunk matches the change list |

## 8 Not run

The cut's route was not finished, signed off or judged, so no bar is
measured with it, and chip9-ecc2 with the cut was routed globally only.
Mini was not run. The stage-length experiment was not run. The mock top
covers the held-back rule and a routed net without it, but not a
router log with GRT-0273, which tests/flow/test_trunk_rule.py covers
alone.

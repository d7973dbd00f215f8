# Setup margin between partitions on chip9 (run F and release 1.1)

## 1 Design

chip9's clk_ctrl trunk enters at u_clkmux on the south edge (173.8, 5.5
um) and climbs through egeria_clk_ctrl_buf0 and buf1 to buf2 at the die
centre (272.1, 172.9 um). There it splits once: buf3 leads the east
channels' branch (buf5, buf6, then buf7 to u_ch2 and buf8 to u_ch3,
about 455 um from buffer to buffer), and buf4 leads everything else.
The front end's clk_ctrl pin (283.2, 168.2 um) lies 11 um from buf2, so
its own branch (buf4, buf9, buf12, buf16, 184.7 ps at SS late on run F)
is delay that balances it against the channels, which are the farthest
sinks. The worst setup paths between partitions at SS in mode func are
the front end's slot registers into the channels' command SRAM inputs
(wd_in) and the channels' buffer_count registers back into the slots.

The three candidate causes below were measured on run F (commit
6f7a586) and, for comparison, on release 1.1 (commit 8762a49) and the
frozen baseline, before anything was changed. The setup bar is the
baseline's -60.0 ps WNS and -439.9 ps TNS.

## 2 What was run

Each run was timed flat at SS in one OpenSTA session, as the judge
times it (read from its own flat session inputs, derate 0.95 early and
1.05 late on cells and nets, CRPR on), with `judge/clock_split.tcl`:

```
JUDGE_INPUTS=.../sessions/flat_func_slow.inputs.tcl SPLIT_OUT=DIR/runF.split SPLIT_COUNT=30 \
  sta -no_init -no_splash -threads 1 -exit judge/clock_split.tcl
```

It finds the worst 30 endpoints between partitions, walks each path's
launch and capture clock paths to their common pin, and reads the
trunk arrivals there and at the first pin inside each partition. The
session then times the same paths three more times: with derate 1.0 on
the top-level clock cells and nets past every common pin, with derate
1.0 on every clock path, and with CRPR off. The session reproduced the
judge's slack of all 30 endpoints of run F to the ps (-85.615 ps at
u_ch2's wd_in[4]), and the computed derate cost of the top-level
trunk matched the re-timed slack change on every path within 0.001 ps.
The databases were copies of the release build folder's run F and
baseline out folders, taken into a scratch folder outside the
repository, and release 1.1 was read from its own clean-clone build folder.
One session took about 110 s.

The offsets were searched on the judge's own records of each run by
`judge/offset_room.py` (section 4), and coupling was read from run F's
extracted SPEF (section 5).

## 3 Derate on the unshared clock path

Every worst path on run F is exchanged between the front end and a
channel, and the launch and capture clock paths split at one of two
trunk buffers. The figures per partition pair are listed in the table
below, in ps at SS in mode func (launch arrivals late, capture early,
derated as OpenSTA applies them). The derate cost is 5% of each side's
nominal unshared delay, and the CRPR credit is what OpenSTA adds back
for the shared part.

| Run | Pair | Endpoints | Worst slack | Common pin | Unshared trunk, launch / capture | Trunk derate cost | Partition trees' cost | CRPR credit |
|---|---|---|---|---|---|---|---|---|
| F | u_fe to u_ch2 | 17 | -85.6 | egeria_clk_ctrl_buf2/Y | 184.7 / 182.7 | 18.4 | 15.8 | 29.1 |
| F | u_fe to u_ch1 | 6 | -60.8 | egeria_clk_ctrl_buf4/Y | 146.5 / 162.2 | 15.5 | 15.1 | 34.0 |
| F | u_ch2 to u_fe | 3 | -45.1 | egeria_clk_ctrl_buf2/Y | 209.5 / 159.5 | 18.4 | 15.4 | 29.1 |
| F | u_fe to u_ch0 | 3 | -1.8 | egeria_clk_ctrl_buf4/Y | 146.5 / 161.9 | 15.5 | 15.2 | 34.0 |
| F | u_fe to u_ch3 | 1 | +1.1 | egeria_clk_ctrl_buf2/Y | 184.7 / 182.5 | 18.4 | 15.5 | 29.1 |
| 1.1 | u_fe to u_ch1 | 8 | -59.5 | egeria_clk_ctrl_buf4/Y | 145.2 / 158.0 | 15.2 | 15.0 | 34.9 |
| 1.1 | u_fe to u_ch2 | 14 | -41.5 | egeria_clk_ctrl_buf2/Y | 186.5 / 181.5 | 18.4 | 15.8 | 29.6 |
| base | u_ch2 to u_fe | 3 | -60.0 | clkbuf_0_clk_ctrl/Y | 249.7 / 178.0 | 21.3 | 16.9 | 29.5 |
| base | u_fe to u_ch2 | 23 | -36.8 | clkbuf_0_clk_ctrl/Y | 203.4 / 218.4 | 21.2 | 17.4 | 29.5 |

With the top-level trunk past the common pin timed without derate, the
slack of every path rose by its trunk cost (18.4 ps at wd_in[4]), and
with no derate on any clock path by 34.2 ps. With CRPR off it fell by
29.1 ps. The split of run F's worst path reads as below.

```
  17.557   31.781   42.593  213.509 ^ egeria_clk_ctrl_buf2/Y (BUFx12f_ASAP7_75t_R)
           32.594    2.952  216.461 ^ egeria_clk_ctrl_buf4/A (BUFx12f_ASAP7_75t_R)
           62.387   19.351  398.169 ^ u_fe/clkbuf_0_clk_ctrl/A (BUFx16f_ASAP7_75t_R)
  16.410   29.980   37.522 1184.387 ^ egeria_clk_ctrl_buf2/Y (BUFx12f_ASAP7_75t_R)
           43.229    9.873 1194.260 ^ egeria_clk_ctrl_buf3/A (BUFx12f_ASAP7_75t_R)
           65.654   12.762 1367.055 ^ u_ch2/clkbuf_0_clk_ctrl/A (BUFx16f_ASAP7_75t_R)
                    29.121 1523.977   clock reconvergence pessimism
                            -85.615   slack (VIOLATED)
```

Each ps of nominal trunk delay moved from both branches into the shared
part gives 0.1 ps to every path of the pair. A split at the partition
pins would give back the whole trunk cost (18.4 ps on u_fe with u_ch2),
which the 259 um between the two pins rules out. Because the front
end's pin is next to buf2, sharing with u_ch2 means hanging u_fe from
the east branch and running back, and the return must fit in u_fe's
own 184.7 ps, so at most about half of it can be shared: about 8.8 ps
per u_fe and u_ch2 path, tapped on net4 between buf3 and buf5. Tapped at
buf3/Y, the gain is 4.6 ps per path with u_ch2 or u_ch3 (buf3's stage,
48.8 ps late and 42.5 ps early), while the paths with u_ch0 and u_ch1
would then split at buf2/Y and lose buf4's stage, 3.6 ps each (u_fe to
u_ch1 on run F from -60.8 to about -64.4 ps). Tapping u_fe after buf10
on the west branch instead gives about 4.4 ps to the paths with u_ch0
and u_ch1 and nothing to u_ch2, which would raise release 1.1's worst
path (u_fe to u_ch1, -59.5 ps) to about -55 ps and leave run F's at
-85.6 ps. These three figures are arithmetic on run F's stage delays
and buffer places. No such trunk was planned, routed or timed.

## 4 Offsets inside the window

The routed clk_ctrl spread at SS late is 33.0 ps on run F and 33.1 ps on
release 1.1 (judge), which leaves 17.0 and 16.9 ps of the 50 ps window
unused. `judge/offset_room.py` reads a run's judge records (setup at SS
func and bypass, hold at FF) and its sink totals, holds u_fe at its
routed arrival, and searches an offset for every channel and ECC slice
in 0.5 ps steps. An offset is taken as nominal trunk delay, so it is
derated like the rest of the clock path, and it is scaled by 0.77 at
FF (run F's own FF to SS offset, -21.8 against -28.2 ps). Every sink
total must stay inside the window at both corners and analyses, and FF
hold between partitions must stay at or above the 20 ps margin. The
front end was held because its clk_ctrl also clocks clk_div for every
channel, and a channel's clk_div pin is assumed to move with its
clk_ctrl pin, so that the crossings and the lag inside it do not change.
The search runs on a judge folder, as below, and the results are listed
in the table that follows, in ps.

```
python3 judge/offset_room.py build/judge/full/chip9/tool --window 50
```

| Run | Window | Offsets (SS) | Spread SS late | Setup func WNS / TNS | Bypass WNS | Worst FF hold into a channel |
|---|---|---|---|---|---|---|
| F, as routed | 50 | none | 33.0 | -85.6 / -458.8 | +164.4 | 88.0 |
| F | 50 | u_ch2 +20.5, u_ch1 +18.5, u_ch0 +2.0 | 47.7 | -66.6 / -293.3 | +183.4 | 79.4 |
| F | 40 | u_ch2 +17.0, u_ch1 +11.0, u_ch0 +2.0 | 39.9 | -69.5 / -315.5 | +180.5 | 82.2 |
| 1.1, as routed | 50 | none | 33.1 | -59.5 / -368.9 | +190.5 | 96.3 |
| 1.1 | 50 | u_ch1 +23.5, u_ch0 +5.5, u_ch3 +3.5 | 49.1 | -41.5 / -308.9 | +208.5 | 85.5 |
| 1.1 | 40 | u_ch1 +14.5, u_ch0 +5.5, u_ch2 +4.0, u_ch3 +3.5 | 39.6 | -45.7 / -289.0 | +204.3 | 91.8 |

Hold does not bind. On run F the worst FF hold into the delayed channels
falls from 96.0 to 79.4 ps (u_ecc2 to u_ch2) and from 141.9 to 125.3 ps
(u_fe to u_ch2), and the reverse paths gain (u_ch2 to u_fe from 231.3
to 246.3 ps). What binds is the reverse setup path from
u_ch2/u_cmd_queue.buffer_count[1] to u_fe/g_slot[2].u_cmd_slot.count[0]
(-45.1 ps), because a later u_ch2 helps wd_in[4] exactly as much as it
hurts that path. The two directions of u_fe with u_ch2 sum to -130.7 ps
on run F, so no offsets can bring the pair above -66.4 ps, 6.4 ps short
of the bar, whatever the window. On release 1.1 the same pair sums to
-82.7 ps (bound -41.3 ps), and the unused window could have raised its
WNS by 18.0 ps, from -59.5 to -41.5 ps. The shifts are linear: the
slews at the moved pins and the lag were not timed again.

## 5 Coupling beside the trunk

The top-level data nets of run F's 30 worst paths are the 79 nets on
their repair buffers (wire357 to wire624). Their coupling to trunk nets
in run F's slow SPEF is listed below, and every other net has none.

```
net            total fF  coupling fF  to the trunk fF
cmd_tag[16]        3.22         1.22  0.135 egeria_clk_ctrl_net11   (u_ch2 wd_in[0], -31.8 ps)
net623             5.61         0.55  0.017 egeria_clk_ctrl_net13   (u_ch2 to u_fe count[0], -45.1 ps)
net406            25.73        19.83  0.002 egeria_clk_div_net2
net404            29.22        17.35  0.001 egeria_clk_div_net3
net396            33.98        29.06  none
```

No worst path's data net runs beside a trunk net. The deciding net396
(wire396/Y to u_ch2/hold4517/A) couples 10.84 fF to net406, 10.48 fF to
net404, 4.15 fF to net572 and 3.47 fF to net483, all bus nets into
u_ch2. On release 1.1 the same net extracts 28.51 fF with 15.87 fF of
coupling and none to net404, so run F's extra load comes from another
bus net routed beside it. The trunk's 44 nets carry 13.0 fF of coupling
in all on run F. 278 of the SPEF's 26,389 coupling nodes could not be
given a net and were left out.

## 6 Not measured

Bypass mode and the FF corner were not split. Bypass setup on these
paths is the functional slack plus 250 ps on every run above. The
branch moves of section 3 and the offsets of section 4 are arithmetic on
the routed runs' figures, and neither was planned, routed or judged.
The derate cost inside the partitions (15 to 17 ps a path) comes from
their frozen trees, which the trunk cannot change. Moving u_fe itself
was not searched. Coupling was read for the top-level nets only,
because the partitions' abstracts obstruct every signal layer and no
trunk wire crosses them. The track demand of the trunk was not measured
again (`runs/track-demand.md`).

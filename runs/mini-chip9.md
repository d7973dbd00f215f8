# Mini chip9: stock baseline and the tool's first attempt

## 1 Runs

Mini is chip9's arrangement with the small parameter set. Its three
partitions were hardened with `make parts SIZE=mini`, and the top went
through `make top-base` and `make top-rerun` with `ARR=chip9 SIZE=mini`
on the machine of this session. The runs were made from the working
tree while the flows were being written, and the flows as first
committed are in commit 56e0b83, so a rerun from that commit may differ
in detail.
The rerun repeats the baseline's stages after placement from the same
3_place.odb. It was judged with `make judge SIZE=mini ARR=chip9
RUN=rerun`. The placement with the stock tree is in
`mini-chip9-base.png`.

## 2 Stock tree

The stock clock_tree_synthesis at the top balances the partition clock
pins as if they were macro pins, without their insertion delays, and it
drives them with slow edges. The judge's balance figures of the rerun
are listed in the table below (ps).

| Clock | Mode | Corner | Spread (late) | Window | Bar |
|---|---|---|---|---|---|
| clk_ctrl | func | SS | 59.2 | 50.0 | fail |
| clk_ctrl | func | FF | 46.7 | 50.0 | pass |
| clk_ctrl | bypass | SS | 59.2 | 62.5 | pass |
| clk_div | func | SS | 10.5 | 100.0 | pass |
| clk_div | func | FF | 8.7 | 100.0 | pass |

The worst trunk slew is 171.5 ps at u_ch3/clk_ctrl at SS, and the
partitions' insertion tables stop at 120 ps, so the judge extrapolates
for u_ch2 and u_ch3. Lines from judge.txt:

```
u_fe/clk_ctrl    157.559   80.426    152.465  310.024    323.588          143.234        160.668
u_ch3/clk_ctrl   192.359  171.502    176.815  369.174    382.969          168.513         191.32
```

Flat timing has no violation. Setup WNS between partitions is 176.5 ps
at SS in the functional mode, and hold WNS 51.4 ps at FF. Mini has no
floorplan condition, so its setup slack is not a bar. Chip standard-cell
area is 3,814.2 um2, of which the top holds 46.2 um2 in 598 cells.

## 3 Lag window

clk_div arrives 257 to 308 ps after clk_ctrl at the channels' pins at
SS, and 134 to 170 ps at FF, against the specification's windows of 80
to 240 ps and 40 to 140 ps. The stock tree therefore misses the lag bar
at every channel but one early case.

The tool's `check` on the same placement stops with

```
egeria-cts: error: clock clk_div lag window [80, 240] at ss cannot be met: smallest reachable lag 312.6 ps at u_ch1
```

This is the behaviour the specification asks for, and it shows that the
window itself is wrong. It was centred on an estimate of 150 ps at SS
for the front end's generation delay, while the hardened front end's
model gives 174 to 219 ps at SS (84 to 104 ps at FF) from clk_ctrl to
clk_div_o, and the clk_div trunk from the front end to the far channels
adds the rest. The window must be derived again from the measured arc,
and the channels hardened against the new window, before the tool can
run on mini or chip9. No planned trunk was routed on mini in this
session.

## 4 Not run

The baseline's own judge and its signoff run had not finished when the
session's results were recorded. The noise of the other checks between
the baseline and its rerun has not been measured, because the baseline
was routed again after the partitions' views changed.

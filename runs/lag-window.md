# clk_div lag window: derived again from measured figures

## 1 Cause

The first lag window (80 to 240 ps at SS, 40 to 140 ps at FF) was centred
on estimates made before hardening: 150 ps for the front end's
generation delay and 50 ps for the clk_div trunk. Planned on mini's
placed baseline, `egeria-cts check` stopped with

```
egeria-cts: error: clock clk_div lag window [80, 240] at ss cannot be met: smallest reachable lag 312.6 ps at u_ch1
```

The planner's lag terms at u_ch1 (the farthest channel) on the mini and
chip9 placements were printed by wrapping the planner's lag target, and
are listed in the table below in ps.

| Term | mini SS | mini FF | chip9 SS | chip9 FF |
|---|---|---|---|---|
| clk_div at clk_div_o (front end pin arrival plus generation) | 407.3 | 213.4 | 472.6 | 267.2 |
| clk_div trunk floor to the farthest channel | 126.3 | 70.8 | 295.2 | 174.8 |
| clk_ctrl trunk arrival at the channel | 222.1 | 125.1 | 308.0 | 191.2 |
| smallest reachable lag | 311.6 | 159.1 | 464.2 | 253.6 |

The front end's arc from clk_ctrl to clk_div_o measured 202 ps at SS
(60 ps slew, 20 fF) in the full model. A timing report of the routed
front end at that slew and load gave 204 ps, made of the divider's
clock-to-QN (107 ps on DFFASRHQNx1), an INVx1 that synthesis adds
because the flip-flop has no Q (20 ps), the RTL's BUFx4 (39 ps), the
port buffer (34 ps) and wire. The
clk_div pins of chip9's far channels lie about 310 um from clk_div_o.

The channels hardened against the first window were swept over the lag
(source latency on clk_div, no uncertainty between the clocks), one
corner a session, on the routed databases. The largest lag each
tolerates is listed below in ps, with the check that binds.

| Channel | SS | FF |
|---|---|---|
| full | 288 (clk_div to clk_ctrl setup) | 246 (clk_ctrl to clk_div hold) |
| mini | 386 (clk_div to clk_ctrl setup) | 254 (clk_ctrl to clk_div hold) |

The binding setup path at SS ran from the clk_div read pointer of
`u_cmd_xfer` through the full-flag compare to the write enables of 42
slots (655 ps of logic), so that every ps of lag came off it.

## 2 Fix

- mc_related_fifo registers the other side's pointer once before the
  compare. A path between clk_ctrl and clk_div is then one register to
  one register, and the flags turn one cycle later (conservative). The
  smoke testbench passed (12,001 checks).
- The partition flow folds the synthesis inverter and u_clk_div_buf
  into one INVx4 at the end of the floorplan (flow/partition/divider.tcl).
  The inverter is kept untouched through the tree step, because
  `repair_clock_inverters` cloned it and `clock_tree_synthesis` then
  crashed with signal 11 in `checkFanoutPreamble`.
- The window is derived per size from the measured terms, centred on the
  smallest reachable lag, 80 ps each side at SS and 50 ps at FF (test
  chip specification, section 11.2): full 340 to 500 and 180 to 280,
  mini 190 to 350 and 90 to 190.
- The channel's SDC writes the window as one source latency (the FF
  maximum) and one uncertainty per check between the clocks, so that
  setup between them is checked over the SS window and hold over the FF
  window. The former union of both windows at both corners would have
  asked for over 500 ps of hold delay at FF at full size.
- A view test (tests/views/test_lag_window.py) times the routed channel
  at both ends of each corner's window, one corner a session, and a
  lag two windows past the FF maximum is seen to fail it.

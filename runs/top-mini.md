# Mini top level: baseline, rerun and the tool's run path

## 1 Design

Mini is the chip9 arrangement built with the mini partitions
(mc_channel and mc_frontend about 33 um square, mc_ecc 28 um). The
arrangement's mini channel override sets every gap to 15 um, with 15 um
to the west, east and north edges and 20 um to the south edge, which
gives a die of 265.7 x 123.7 um. The channels hold 975 tap cells and
840 endcaps, a blockage on M2 to M7 between the east ECC and channel
columns, and the dont-touch net rd_valid[0] from u_ch0 to u_ecc0. The
clock pads sit at 30% of the south edge.

## 2 Runs

The three runs were made with `make -f flow/top.mk top-base`, `top-rerun`
and `top-tool CHANGES=...` at `ARR=chip9 SIZE=mini`, on 3 cores, with
the mini views written at 14:32 (the partition flow rewrote them three
times in this session, and each time every top stage ran again). The
rerun and the tool run start from the baseline's 3_place.odb. The
stage times of the baseline are listed in the table below. Every stage
up to placement carries about 8 s of Liberty loading.

| Stage | Time (s) |
|---|---|
| netlist and synthesis copy | 10 |
| floorplan, macros, taps, grid | 42 |
| IO pins, placement, repair, legalisation | 55 |
| clock tree and repair | 18 |
| global route with repair | 35 |
| detailed route | 1523 |
| fill, merge, final report | 68 |
| mode reports and picture | about 60 |

Detailed routing dominates. Its first two passes take about 13 minutes
each on a loaded machine (load 15 on 15 cores), and the passes after
them seconds. With the machine quieter, the tool run's route took 9
minutes.

## 3 Baseline

The figures of the flow's final report (functional mode, SPEF read for
each corner) are listed in the table below, in ps.

| Check | SS WNS | SS TNS | FF WNS | FF TNS |
|---|---|---|---|---|
| setup, all paths | 134.3 | 0 | 99.7 | 0 |
| hold, all paths | 74.9 | 0 | 27.1 | 0 |
| setup between partitions | 300.3 | 0 | 640.1 | 0 |
| hold between partitions | 169.4 | 0 | 75.0 | 0 |

Timed one corner a session, the bypass mode has setup WNS 242.1 ps at
SS (550.3 ps between partitions) and hold WNS 27.1 ps at FF. The
functional setup WNS at SS reads 142.1 ps one corner a session, against
134.3 ps in the two-corner final report, on an I/O path timed against
the generated clk_div.

The top holds 579 standard cells (44.8 um2): 154 port buffers, 416 hold
buffers (343 after the tree, 73 at global route), 7 clock-tree cells
and the clock mux. Detailed routing ends with 0 violations, and the
drop analysis reads 4.7 mV worst on VDD. The top-level arrival at the
partition clock pins is listed in the table below, in ps, from the
one-corner sessions.

| Mode | Corner | Clock | Pins | Earliest | Latest | Spread of latest |
|---|---|---|---|---|---|---|
| func | SS | clk_ctrl | 9 | 142.2 | 181.4 | 31.4 |
| func | SS | clk_div | 4 | 445.1 | 460.6 | 6.0 |
| func | FF | clk_ctrl | 9 | 90.5 | 125.3 | 31.0 |
| func | FF | clk_div | 4 | 262.4 | 273.5 | 6.2 |
| bypass | SS | clk_ctrl | 9 | 225.6 | 265.8 | 31.4 |
| bypass | FF | clk_ctrl | 9 | 127.9 | 163.2 | 31.0 |

clk_div's latency includes the front end's arc from clk_ctrl to
clk_div_o (174 to 219 ps at SS in its model). clk_host reaches its one
pin in 6.6 ps. The worst paths between partitions at SS, from
`6_top_func.rpt`:

```
Worst inter-partition setup paths at slow
  u_fe/ch_cmd_valid[0]         u_ch0/cmd_valid                300.26
  u_ecc0/code_data[4]          u_ch0/wr_code[4]               303.84
  u_ecc2/code_data[1]          u_ch2/wr_code[1]               304.74
Worst inter-partition hold paths at fast
  u_fe/ecc_log_tag[14]         u_ecc3/log_tag[2]               75.02
  u_fe/ecc_log_addr[33]        u_ecc3/log_addr[3]              75.57
```

## 4 Rerun

The rerun repeated the clock step, routing and final report from the
same 3_place.odb. Every database from 4_cts.odb to 6_final.odb, the
final netlist and DEF are bit for bit the same as the baseline's, the
SPEF files differ only in their date line, and all 356 figures of
`figures.json` are equal. ORFS is deterministic here at 3 threads, so
the noise of the other checks between the baseline and an unedited
rerun is zero. The GDS files differ in bytes, which was not examined
further.

## 5 Tool run path

The planner stops on mini at its lag-window check (clk_div lag window
[80, 240] at SS cannot be met, smallest reachable lag 312.6 ps at
u_ch1), so the run path was tested with a hand-written change list. It
uses the egeria:: commands with the fingerprint of the baseline's
placement: one BUFx12f for clk_ctrl after the mux and one for clk_div
after u_fe/clk_div_o, each driving its clock's partition pins.

In the clock step the replay applied it, and the stock tree was built
only on clock nets without a trunk:

```
egeria-cts: applied full list: 2 buffers, 4 nets, 0 removed
[INFO FLW-0910] 13 partition clock pins on trunk nets, stock trees on: clk_host_i
[WARNING CTS-0041] Net "clk_host_i" has 1 sinks. Skipping...
```

The same repair, routing and report followed. The hand list balances
nothing, so its figures only show that the path runs. They are listed
beside the baseline's in the table below (ps, functional mode, SS
unless marked).

| Figure | Baseline | Tool run (hand list) |
|---|---|---|
| setup WNS between partitions | 300.3 | 259.9 |
| hold WNS between partitions, FF | 75.0 | 71.4 |
| hold WNS, all paths, FF | 27.1 | 25.6 |
| clk_ctrl latest arrival, spread | 181.4, 31.4 | 238.8, 43.7 |
| clk_div latest arrival, spread | 460.6, 6.0 | 512.6, 13.2 |
| top cells, area (um2) | 579, 44.8 | 656, 48.8 |
| hold buffers | 416 | 494 |
| routing violations | 0 | 0 |

A first version of the list carried corridors drawn as L-shapes from
pin to pin, which cross the partitions. After `egeria::apply_guides`
replaced the global route's guides with them, the router kept 124, 129,
90 and 78 violations (shorts on M2 to M7) over four passes, and the run
was stopped. Corridors must stay in the channels. The list without
corridors is the one reported here.

## 6 Failures and fixes

ORFS synthesis stopped at `hierarchy -check` because the partitions'
black boxes carried their RTL parameters (mc_channel has no parameter
TCW). `netlist.tcl` now reads the RTL with the partitions black-boxed,
and `netlist.py` writes plain structural Verilog, which ORFS copies.

Global placement took 3.5 minutes for 156 movable cells, spreading
270,000 fillers over the empty channels. The flow now keeps the
quadratic initial placement (`-skip_nesterov_place`) and turns off the
timing- and routability-driven modes, and placement takes 10 s.

Detailed routing took 18 minutes a pass with 40 um channels. Removing
the whole grid from a copy made a pass only 18% faster, so mini got its
own 15 um channels, which halved the die. A pass still takes 13 minutes
when the machine is loaded.

Tap cells landed inside the placement blockage and failed the
legality check (DPL-0004). `macro_place.tcl` now cuts the rows at the
blockage before the taps go in. A dont-touch on the clock mux made
`global_connect` skip its supply pins, and was dropped.

The dont-touch list sat after a `[[blockage]]` table in the
arrangement and was read as one of the blockage's keys, so no net was
set. It moved to a `[nets]` table, and `place_gen.py` now stops on any
unknown key.

The first views had no arc from clk_ctrl to clk_div_o (STA-1062, and
clk_div latency read 105 ps). The views that followed carry it. When
the views changed under a tool run, the replay refused the list, as it
should:

```
egeria-cts: error: commit rejected the list: fingerprint pins differs from the database's (list 273ace9d048f, database d0ff653efe5d)
```

Placement and later stages did not list the views among their inputs,
so a changed Liberty file left them standing. Every stage now has them.

## 7 Not run

KLayout DRC and LVS were not run on the top, and the DRC count is the
detailed router's. The judge was not run from this flow's side. The
mini flow takes about 30 minutes a run on this machine, far from the
few minutes CI wants, and is not in CI.

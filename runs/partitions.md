# Partition hardening runs

## 1 Design

The test chip has three partition masters: mc_channel, mc_ecc and mc_frontend. Each is hardened once, alone, with OpenROAD-flow-scripts on ASAP7, and closed at the slow corner (SS libraries, 0.63 V, 100 C) and the fast corner (FF libraries, 0.77 V, 25 C). Its views are then written for the top. Two sizes are built: full, with every RTL parameter at its default, and mini, with the small parameter set of the test chip's specification, for CI.

The make targets are `make part-views MASTER=NAME SIZE=full|mini` for one master and `make parts SIZE=full|mini` for all three side by side, which also writes build/views/SIZE/READY.txt. Each stage of a master (synthesis, floorplan, placement, clock tree, routing, finish, views) runs under a content-digest stamp, so it is redone when the content of its inputs changes and not when their dates do. The installed ORFS scripts and kit files are not part of the digest.

## 2 Flow settings

The settings that differ from the platform's defaults are listed in the table below, by stage.

| Stage | Setting | Value | Reason |
|---|---|---|---|
| Synthesis | CORNER | WC | the platform's default corner is the fast one |
| Synthesis | ADDER_MAP_FILE, SYNTH_ARGS | empty, -noabc | faster logic at this clock on ASAP7 |
| Synthesis | ASAP7_USE_VT | RVT (platform default) | every master met 1000 ps without LVT or SLVT |
| All | DONT_USE_CELLS | platform list and DFFHQx4 | on make's command line, because the platform overwrites it |
| All | CORNERS | slow fast | SLOW_LIB_FILES = WC_NLDM_LIB_FILES, FAST_LIB_FILES = BC_NLDM_LIB_FILES, fakeram7 Liberty in both |
| Floorplan | CORE_UTILIZATION, CORE_MARGIN | 65, 2 um | about 65% utilization inside each partition |
| Floorplan | SRAM placement | columns at the left core edge, mirrored (MY) | pins face the logic, and sit on the M4 tracks |
| Floorplan | MIN_ROUTING_LAYER, MAX_ROUTING_LAYER | M2, M6 | M7 is power only, see section 4 |
| Floorplan | power grid | M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um as pins | the top reaches M7 from M8 and M9 |
| Placement | pin layers | M4 and M5 | pins on the partition edges |
| Placement | pin grouping | clk_ctrl beside clk_div_o | the divider sits at the clk_ctrl pin |
| Clock tree | SKIP_CTS_REPAIR_TIMING | 1 | repair runs in the post-tree hook, after the SDC is read again |
| Clock tree | HOLD_SLACK_MARGIN, SETUP_SLACK_MARGIN | 10 ps, 0 (full mc_channel 20 ps, 25 ps) | 4 to 6 ps of hold are lost between a block alone and flat timing, and the full channel lost setup in routing (section 5) |
| Clock tree | HB delay cells | allowed in the post-tree repair | see section 7 |
| Final report | SKIP_REPORT_METRICS | 1, except in the final report | saves about half a minute a stage |
| Final report | SPEF per corner | read_spef -corner for each corner | the stock report reads it once, and fast hold comes out a few ps off |

set_wire_rc -clock -layer M5 was not tried. No M8 or M9 resistance is set, because the partitions have no straps there.

## 3 Constraints

The clocks of each master are listed in the table below. All times are in ps.

| Master | Clock | Period | Definition |
|---|---|---|---|
| all | clk_ctrl | 1000 | port clk_ctrl |
| mc_frontend | clk_host | 1250 | port clk_host, asynchronous to clk_ctrl and clk_div |
| mc_frontend | clk_div | 2000 | generated, divide by 2 from clk_ctrl, on u_clk_div_buf/Y |
| mc_channel | clk_div | 2000 | port clk_div, 40 to 240 after clk_ctrl |

The channel is closed against the whole clk_div lag window at its pins, the union of the slow window (80 to 240) and the fast window (40 to 140). It is written as a source latency of 140 on clk_div and an uncertainty of 100 between clk_ctrl and clk_div in both directions, for setup and hold. Between the two clocks this gives exactly the checks of an early latency of 40 and a late latency of 240. Written as early and late source latency, the window also split clk_div from itself at the DRAM ports, whose budgets count from a clk_div register, and cost each of those ports 200 ps of setup and hold (section 7). Paths between clk_ctrl and clk_div are timed as ordinary paths.

Every interface port is budgeted against its own clock: 40% of the period is left to the logic outside it, as input or output delay, with a minimum of 0. The budget counts from the mean clock arrival at the registers once the tree is built (at_mean_arrival of the sign-off tool's SDC helper, which adds a -reference_pin), so the partition's own insertion delay is not counted against it. Host ports count against clk_host, DRAM ports against clk_div and all others against clk_ctrl. The resets (rst_ctrl_n, rst_div_n, rst_host_n, por_n) are asserted asynchronously and released through a two-stage synchronizer in every domain they reach, so they carry a delay bound of 500 and no hold check. No SDC sets a driving cell, so the same SDC serves the hardening and the views.

## 4 Views

The views of each master are written to build/views/SIZE/NAME/, in openroad sessions that read only one corner's libraries each. From commit 3ae0097 on, one session a corner writes the SPEF, the abstract and the insertion figures, and each clock slew's model and check margins take a session of their own, eight at a time. They are listed in the table below.

| File | Contents |
|---|---|
| NAME.lef | abstract from write_abstract_lef -bloat_occupied_layers: M1 to M7 obstructed over the whole partition, signal pins on M4 and M5, VDD and VSS pins on M7 |
| NAME.gds, NAME.v | the final layout and netlist (6_final) |
| NAME_slow.spef, NAME_fast.spef | extraction of the routed partition (the ASAP7 rules have one RC set, so both are the same) |
| NAME_slow.lib, NAME_fast.lib | write_timing_model on the routed database with that corner's SPEF, then post-processed |
| NAME_slow.insertion.json, NAME_fast.insertion.json | insertion delay per clock pin and slew, sink counts, and the divided clock's delay |

The partition routes signals on M2 to M6 only, and its power grid puts straps on M7. The abstract therefore obstructs every layer that the top routes on (M2 to M7), and the top has M8 and M9 free above the partitions for its power grid, which joins the partitions' M7 straps.

write_timing_model already writes min_clock_tree_path and max_clock_tree_path groups on each clock pin, but as scalars at zero slew that hold the earliest and the latest sink (on the front end, 0.2 ps for the divider register at the pin and the latest SRAM). The post-processor replaces them with tables over input_net_transition (10, 20, 40, 60, 90 and 120 ps) in which both groups carry the mean latency of the registers and SRAM clock pins that the pin reaches, measured on the routed partition with that corner's SPEF at each slew, for the rising and the falling edge. The front end's divider register is clocked ahead of the tree and is left out. OpenSTA reads the tables back and interpolates between slews (report_clock_latency -include_internal_latency gave 88.79 ps at 30 ps on a trial model whose table held 85.03 and 92.56 at 20 and 40).

write_timing_model leaves no arc on clk_div_o, because that output carries a clock rather than data, and a top-level generated clock on it then finds no path from clk_ctrl (OpenSTA warning 1062). The front end's model therefore gets a rising_edge arc from clk_ctrl to clk_div_o, with delay and transition tables over the clk_ctrl slew and the load on clk_div_o (2 to 80 fF), measured with the generated clock removed so that the path is timed as data. OpenSTA caches a generated clock's source latency at the first slew it sees, so the source latency that a top reads through this arc does not follow the clk_ctrl slew.

## 5 Results at full size

All three masters close at both corners at full size. Their figures from the final report and the views are given in the three tables below. Cells count every instance, standard cells leave out fill, decap and tap cells, and utilization is standard cell and SRAM area over core area. IR drop is the final report's static analysis at the slow corner's 0.63 V with every M7 strap as a source. Run time is the sum of the stages of the last run on four cores. Insertion delay is quoted at a clock pin slew of 60 ps, and skew is the latest minus the earliest register or SRAM clock pin of that clock.

| Master | Cells | Standard cells | Registers | SRAMs | Standard area (um2) | SRAM area (um2) | Core area (um2) | Utilization (%) | IR drop VDD / VSS (%) | Run time (min) |
|---|---|---|---|---|---|---|---|---|---|---|
| mc_channel | 32147 | 17850 | 2220 | 2 | 2250 | 726 | 4077 | 73.0 | 1.92 / 2.23 | 69 |
| mc_ecc | 25830 | 13092 | 2035 | 1 | 1781 | 351 | 3082 | 69.2 | 2.73 / 2.41 | 54 |
| mc_frontend | 36853 | 18251 | 3237 | 2 | 2382 | 702 | 4534 | 68.0 | 0.90 / 0.97 | 58 |

| Master | SS setup WNS (ps) | SS setup TNS (ps) | SS hold WNS (ps) | FF setup WNS (ps) | FF setup TNS (ps) | FF hold WNS (ps) |
|---|---|---|---|---|---|---|
| mc_channel | 24.2 | 0.0 | 67.7 | 344.9 | 0.0 | 6.1 |
| mc_ecc | 61.1 | 0.0 | 26.2 | 380.1 | 0.0 | 11.2 |
| mc_frontend | 27.5 | 0.0 | 27.6 | 395.9 | 0.0 | 5.5 |

| Master | Clock pin | Corner | Registers | SRAM pins | Mean (ps) | Earliest (ps) | Latest (ps) | Skew (ps) |
|---|---|---|---|---|---|---|---|---|
| mc_channel | clk_ctrl | slow | 849 | 2 | 147.8 | 136.4 | 160.5 | 24.1 |
| mc_channel | clk_div | slow | 1369 | 0 | 186.0 | 167.0 | 203.3 | 36.2 |
| mc_channel | clk_ctrl | fast | 849 | 2 | 88.3 | 80.0 | 97.9 | 17.9 |
| mc_channel | clk_div | fast | 1369 | 0 | 110.6 | 98.6 | 122.1 | 23.4 |
| mc_ecc | clk_ctrl | slow | 2034 | 1 | 161.6 | 151.1 | 178.3 | 27.2 |
| mc_ecc | clk_ctrl | fast | 2034 | 1 | 97.4 | 89.4 | 108.5 | 19.1 |
| mc_frontend | clk_ctrl | slow | 1695 | 0 | 160.8 | 144.5 | 179.9 | 35.5 |
| mc_frontend | clk_host | slow | 1539 | 2 | 177.8 | 158.2 | 191.5 | 33.3 |
| mc_frontend | clk_ctrl | fast | 1695 | 0 | 98.8 | 86.4 | 115.0 | 28.6 |
| mc_frontend | clk_host | fast | 1539 | 2 | 104.8 | 92.0 | 113.7 | 21.7 |

The lines below are from the final report's corner summary and the end of detailed routing of each master.

```
mc_channel   Corner slow: setup_wns_ps 24.23 setup_tns_ps 0.00 hold_wns_ps 67.65 hold_tns_ps 0.00
mc_channel   Corner fast: setup_wns_ps 344.91 setup_tns_ps 0.00 hold_wns_ps 6.12 hold_tns_ps 0.00
mc_channel   [INFO DRT-0199]   Number of violations = 0.
mc_ecc       Corner slow: setup_wns_ps 61.15 setup_tns_ps 0.00 hold_wns_ps 26.25 hold_tns_ps 0.00
mc_ecc       Corner fast: setup_wns_ps 380.09 setup_tns_ps 0.00 hold_wns_ps 11.22 hold_tns_ps 0.00
mc_ecc       [INFO DRT-0199]   Number of violations = 0.
mc_frontend  Corner slow: setup_wns_ps 27.48 setup_tns_ps 0.00 hold_wns_ps 27.59 hold_tns_ps 0.00
mc_frontend  Corner fast: setup_wns_ps 395.85 setup_tns_ps 0.00 hold_wns_ps 5.47 hold_tns_ps 0.00
mc_frontend  [INFO DRT-0199]   Number of violations = 0.
```

The worst master at SS is mc_channel, with 24.2 ps (2.4% of the controller period) to spare, and mc_frontend follows with 27.5 ps. Fast-corner hold ended at 6.1 ps and 5.5 ps on these two, under the margin that the repair aimed at, because routing moved it after the last repair. The full channel carries 1,797 HB4 delay cells, placed on 731 endpoints from clk_ctrl to clk_div by the hold padding, and 19 more hold cells from the repair.

The SRAM clock pins arrive -0.6 to 16.7 ps after the mean of their clock at SS and 60 ps slew (mc_channel 10.1 and 8.8 ps, mc_ecc 16.7 ps, mc_frontend 11.2 and -0.6 ps). The front end's report_clock_skew for clk_ctrl reads 150.7 ps, from a synchronizer on the tree to the divider register at the pin. The divider is not part of the tree and is left out of the insertion figures.

The divided clock leaves the front end on clk_div_o 174.4 ps after clk_ctrl at SS and 84.0 ps at FF, at a clk_ctrl slew of 10 ps and 2 fF on clk_div_o, and 190.4 ps and 93.4 ps at 60 ps of slew, with an output transition under 20 ps up to 10 fF.

The full channel closed on its fifth run, as the table below shows. The first two wrote the window as early and late source latency (section 7) and were stopped in the post-tree repair. Padding to the hold margin counted 100 ps of setup for each HB4 cell. The fourth and fifth runs counted 120 ps, kept 40 ps for routing and left the last cell to the resizer, and the fifth kept a setup margin of 25 ps and a hold margin of 20 ps in the repairs of this master only.

| Full mc_channel run | Window | HB4 padding | SS setup WNS, TNS | FF hold WNS, TNS | Utilization |
|---|---|---|---|---|---|
| 1 | early 40, late 240 | none | stopped in the hold repair at -192.2 ps | | |
| 2 | early 40, late 240 | 2,886 cells on 813 endpoints, to the margin | stopped in the repair, DRAM ports at -154.8 ps of hold | | |
| 3 | 140 and 100 between the clocks | 2,656 cells on 813 endpoints, to the margin | -26.3 ps, -335.7 ps | +4.6 ps, 0 | 74.5% |
| 4 | as 3 | 1,791 cells on 731 endpoints, with setup reserve | -10.6 ps, -32.6 ps | -1.9 ps, -3.8 ps | 72.8% |
| 5 | as 3, margins 25 and 20 ps | 1,797 cells on 731 endpoints, with setup reserve | +24.2 ps, 0 | +6.1 ps, 0 | 73.0% |

## 6 Results at mini size

The mini masters are built from scratch with `make parts SIZE=mini`, two cores each. This chain is not part of CI yet. Their figures from the final report and the views are given in the three tables below. Insertion delay is quoted at a clock pin slew of 60 ps. Skew is the latest minus the earliest register or SRAM clock pin of that clock.

| Master | Cells | Standard cells | Registers | SRAMs | Standard area (um2) | SRAM area (um2) | Core area (um2) | Utilization (%) | IR drop VDD / VSS (%) | Run time (min) |
|---|---|---|---|---|---|---|---|---|---|---|
| mc_channel | 6180 | 3742 | 598 | 2 | 485 | 123 | 811 | 74.9 | 2.46 / 2.20 | 21 |
| mc_ecc | 4721 | 2468 | 410 | 1 | 334 | 62 | 567 | 69.8 | 2.44 / 2.19 | 16 |
| mc_frontend | 6951 | 3696 | 629 | 2 | 476 | 123 | 842 | 71.2 | 1.99 / 1.78 | 20 |

| Master | SS setup WNS (ps) | SS setup TNS (ps) | SS hold WNS (ps) | FF setup WNS (ps) | FF setup TNS (ps) | FF hold WNS (ps) |
|---|---|---|---|---|---|---|
| mc_channel | 16.4 | 0.0 | 66.9 | 388.7 | 0.0 | 10.4 |
| mc_ecc | 182.3 | 0.0 | 24.6 | 406.1 | 0.0 | 11.1 |
| mc_frontend | 172.8 | 0.0 | 31.8 | 430.0 | 0.0 | 9.7 |

| Master | Clock pin | Corner | Registers | SRAM pins | Mean (ps) | Earliest (ps) | Latest (ps) | Skew (ps) |
|---|---|---|---|---|---|---|---|---|
| mc_channel | clk_ctrl | slow | 336 | 2 | 147.5 | 139.6 | 161.5 | 21.9 |
| mc_channel | clk_div | slow | 260 | 0 | 139.9 | 132.1 | 147.9 | 15.8 |
| mc_channel | clk_ctrl | fast | 336 | 2 | 82.4 | 77.1 | 89.4 | 12.3 |
| mc_channel | clk_div | fast | 260 | 0 | 79.4 | 73.8 | 85.1 | 11.4 |
| mc_ecc | clk_ctrl | slow | 409 | 1 | 152.4 | 144.0 | 166.1 | 22.1 |
| mc_ecc | clk_ctrl | fast | 409 | 1 | 84.9 | 79.6 | 91.3 | 11.7 |
| mc_frontend | clk_ctrl | slow | 371 | 0 | 146.5 | 137.4 | 155.6 | 18.2 |
| mc_frontend | clk_host | slow | 255 | 2 | 140.1 | 134.1 | 152.7 | 18.6 |
| mc_frontend | clk_ctrl | fast | 371 | 0 | 82.4 | 76.6 | 88.1 | 11.5 |
| mc_frontend | clk_host | fast | 255 | 2 | 78.6 | 75.1 | 84.9 | 9.9 |

Each mini master took 16 to 21 minutes on this machine, shared with other work, most of it in detailed routing. All three close at both corners, and all view tests pass on them.

## 7 Failures and fixes

The runs that decided the flow are described below in the order they were met. Times are wall clock on this machine, which was shared with other work.

**Macro placement.** On a trial block and on the mini front end the stock macro placer stopped with MPL-0006 and MPL-0040 (no valid annealing solution), because a mini core of about 29 um holds two 5.5 by 11.2 um SRAMs and their halos. The SRAMs are now placed by the flow in columns from the lower left corner of the core, mirrored so that their pins face the logic, and fixed before the macro placer runs.

**SRAM pins off the M4 tracks.** With the SRAMs stacked on row boundaries, the second SRAM of the mini front end stood at y = 17.55 um, which left its M4 pins between tracks, and detailed routing stopped with DRT-0255 (no path for u_req_queue.sram_rdata[21]). Each SRAM now stands on a multiple of 2.16 um, the least common multiple of the row height (0.27 um) and the M4 pitch (0.048 um).

**Bus patterns and parallel goals.** In the mini channel, BANK_W is 1, so cmd_bank is a scalar port, and `get_ports cmd_bank[*]` stopped the SDC with `stoi`. The SDCs now match ports as `cmd_bank*`. The same run showed that the job server of `make -j3` reached the ORFS sub-make, which then ran do-1_synth beside do-yosys on a stale netlist. Every ORFS call now has -j1.

**Resets.** The first mini channel missed timing at both corners, with every failing path on a reset synchronizer's RESETN pin: rst_div_n was budgeted against clk_div and also reaches the clk_ctrl synchronizers, and the removal checks saw the whole clk_div window. The resets are now asynchronous inputs with a delay bound (section 3). The table below gives the mini channel before and after this fix and the two that follow.

| mc_channel, mini | First run | Final run |
|---|---|---|
| Standard cells | 4,522 | 3,742 |
| Hold cells | 1,261 BUFx2 | 354 HB4 (padding) and 139 (repair) |
| Utilization | 80.1% | 74.9% |
| SS setup WNS, TNS | -83.6 ps, -275.9 ps | +16.4 ps, 0 |
| SS hold WNS | -52.3 ps | +66.9 ps |
| FF setup WNS | -57.0 ps | +388.7 ps |
| FF hold WNS, TNS | -127.0 ps, -423.7 ps | +10.4 ps, 0 |

**The clk_div window and hold.** The window asks for about 240 ps of hold delay on every path from clk_ctrl to clk_div at the fast corner. The first mini channel took 1,261 BUFx2 hold buffers for it and ended at 80% utilization. On the full channel, the post-tree hold repair started at a WNS of -210.6 ps and a TNS of -124.3 ns over 858 endpoints, and ten minutes later it had reached -192.2 ps, about ten endpoints every three minutes. The HB delay cells, which the platform's *xp* pattern bars, are now allowed in that repair, and every endpoint short of two delay cells or more first gets a chain of HB4xp67 cells in front of its pin, as far as its setup slack allows. On the full channel, with the window written as in section 3, the padding placed 2,656 HB4 cells on 813 endpoints, and the repair then ended at +10.4 ps in 19 s (the whole clock tree stage took 57 s). That padding took too much setup (section 5), so it now stops 40 ps short of the setup slack, counts 120 ps for each cell and leaves the last cell to the resizer. The hook calls insert_buffer with names of its own, because without them it crashed in makeNewInstName, and copies the path ends' pins and slacks out before the next timing query, because the path ends go stale and get_property on them crashed.

**The clk_div window at the DRAM ports.** Written as early and late source latency, the window also applied between a DRAM port and the clk_div register that its budget counts from, so every DRAM input needed 200 ps more hold delay and every DRAM output lost 200 ps of setup and needed hold delay too (dram_addr[12] at -154.8 ps of hold in the full channel). The window is now a source latency of 140 ps and an uncertainty of 100 ps between the two clocks (section 3), which leaves the checks between clk_ctrl and clk_div as they were.

**SRAM clocks on the register tree.** Hung directly on the nearest register leaf, the trial block's SRAM clock pin (25 fF, about fifty registers) slowed that leaf to a 69 ps slew and was clocked 23 ps after the mean of the registers at SS. Each SRAM clock pin now gets its own copy of the largest leaf buffer of the tree, fed from the input net of the nearest leaf buffer of its clock. On the full masters the SRAMs then sat -0.6 to 16.7 ps from the mean at SS and 60 ps slew (section 5), where the stock macro tree can clock an SRAM 150 ps ahead of the registers (signoff's closing notes, asap7 section).

**The divided clock output.** Port buffering put a BUFx2 between u_clk_div_buf and clk_div_o, which gave 428 ps from clk_ctrl and a 572 ps transition into 80 fF at SS on the mini front end. That buffer is now made a BUFx12f and placed at the pins with the divider. On the full front end, clk_div_o now follows clk_ctrl by 174.4 ps at SS and 84.0 ps at FF (10 ps slew, 2 fF), with transitions under 20 ps up to 10 fF.

**Stopped runs.** The first full runs of mc_ecc and mc_frontend were stopped in routing when the channel's run was stopped, because all three had been started in one process group. Each run now has a session of its own. Their reruns were stopped again in detailed routing at 11:51 by a SIGTERM that did not come from this flow, and were restarted from routing, which the stamps allowed.

## 8 Checks

Two tests in tests/views hold the views to the routed partitions. They read build/views/mini by default (PARTITION_VIEWS names another folder) and run with `make part-tests` or `python3 -m pytest tests/views`.

| Test | What it compares | Tolerance |
|---|---|---|
| test_model_insertion_matches_routed_partition | for each master and corner, the min and max clock tree path tables (rise and fall) at the first and the last slew of the table, against the mean clock latency of the registers and SRAM clock pins measured in a fresh sta on the final netlist and that corner's SPEF, with the sink count checked against the insertion data | 1 ps |
| test_divided_clock_arc_matches_routed_partition | the front end's clk_ctrl to clk_div_o arc at two slews and 5 fF, against the same path timed in a fresh sta | 1 ps |
| test_model_hold_matches_flat_partition | for each master at the fast corner, the hold constraint of every input with a hold arc, against the hold that the partition's own netlist and SPEF need at that pin with zero arrival, no driver and no slew | 5 ps |
| test_interface_hold_gaps_flags_only_pairs_outside_tolerance | the comparison function that the top's model-against-flat hold check calls, on two made-up pairs and on an empty list | exact |

The chip-level half of the hold check needs the top, which is built elsewhere. `interface_hold_gaps(pairs, tolerance_ps=5.0)` in tests/views/partition_timing.py takes a mapping from an instance pin to its hold slack with the models and its flat hold slack, and returns the pairs further apart than the tolerance. It raises on an empty mapping. The partition-level functions `model_hold_ps(library, pin, clock_pin)` and `flat_hold_ps(view, pairs)` read the Liberty constraint and time the same pin on the partition's netlist and SPEF.

Each check was seen to fail once on a bad input, on copies of the mini views under build/part/checks:

| Bad input | Result |
|---|---|
| max_clock_tree_path rise of mc_ecc slow raised by 2 ps | `model 136.29 ps, routed partition 134.29 ps`, failed |
| min_clock_tree_path group of mc_ecc fast removed | `no min_clock_tree_path cell_rise`, failed |
| hold constraint of mc_ecc rd_valid (fast, rise) raised by 6 ps | `1 of 112 arcs apart: mc_ecc/rd_valid rise -6.0 ps`, failed |
| clk_div_o cell_rise of mc_frontend slow raised by 3 ps | `model 190.96 ps, routed partition 187.96 ps`, failed |
| views folder missing | FileNotFoundError in every test, failed |
| sta not on PATH | `sta is not on PATH`, failed |
| insertion data naming a clock pin that the model lacks | clock_tree_path.py exits 1: `clock pin clk_bogus is not in the model` |

On the good views the tests agree far inside their tolerances (insertion within 0.001 ps, hold within 0.0001 ps), because the model writer and the test time the same netlist and parasitics. They check the view writing and post-processing, not how OpenSTA compares with sign-off.

## 9 Not run

The following were not run or not met.

- DRC and LVS of the partition layouts were not run (make drc and make lvs of ORFS, or signoff). Only the router's own checks ran: detailed routing ended with 0 violations and the antenna check with 0 net and 0 pin violations on every master.
- The final report's IR drop, with every M7 strap as a source, is above the partition's 2% share on mc_ecc (2.73% on VDD at full size), on the full channel's VSS (2.23%) and on the mini masters (up to 2.46%). The power grid was not changed for it.
- The chip-level comparison of model hold with flat hold needs the top and was not run. Only its function and the partition-level comparison exist.
- The fast corner pays for the whole window (late 240 ps), since the flow's one SDC serves both corners. The fast window alone (40 to 140 ps) would ask for about 100 ps less hold delay on each path from clk_ctrl to clk_div.
- The mini masters take 16 to 21 minutes each on two cores on this machine, most of it in detailed routing, so they are not built in a few minutes.
- The SRAM clock pins arrive up to 17 ps after the registers' mean at SS on the full masters. A stronger or duplicated SRAM leaf buffer was not tried.
- LVT and SLVT cells, set_wire_rc -clock -layer M5 and other adder maps were not tried, because every master met setup at SS with RVT cells.
- The model's clock-to-output arcs (hold seen from the receiving side) are not compared with flat timing by the tests.

## 10 Second hardening, for the lag window of each size

All three masters were hardened again at both sizes after the clk_div
lag window was derived per size (test chip specification, section 11.2,
and runs/lag-window.md). Three inputs changed: mc_related_fifo registers
the other side's pointer before its compare, the front end's divider
output is one INVx4 ahead of the port buffer (flow/partition/divider.tcl),
and the channel's SDC writes the window of its size as one source
latency with one uncertainty per check between the clocks. The figures
below replace those of sections 5 and 6 for the views that the chip9 and
mini tops now use (full views written 19:42 to 20:06, mini views 19:17
to 19:27). mc_ecc at full size came out identical to its first build.

The full-size masters are listed in the two tables below.

| Master | Cells | Standard cells | Registers | SRAMs | Standard area (um2) | SRAM area (um2) | Core area (um2) | Utilization (%) | IR drop VDD / VSS (%) | Run time (min) |
|---|---|---|---|---|---|---|---|---|---|---|
| mc_channel | 32536 | 18199 | 2234 | 2 | 2261 | 726 | 4102 | 72.8 | 1.22 / 1.21 | 62 |
| mc_ecc | 25830 | 13092 | 2035 | 1 | 1781 | 351 | 3082 | 69.2 | 2.73 / 2.41 | 39 |
| mc_frontend | 36602 | 18258 | 3237 | 2 | 2382 | 702 | 4534 | 68.0 | 0.75 / 0.81 | 44 |

| Master | SS setup WNS (ps) | SS setup TNS (ps) | SS hold WNS (ps) | FF setup WNS (ps) | FF setup TNS (ps) | FF hold WNS (ps) |
|---|---|---|---|---|---|---|
| mc_channel | 3.5 | 0.0 | 63.9 | 310.1 | 0.0 | 20.4 |
| mc_ecc | 61.1 | 0.0 | 26.2 | 380.1 | 0.0 | 11.2 |
| mc_frontend | 48.6 | 0.0 | 26.0 | 398.9 | 0.0 | 6.0 |

The mini masters are listed in the two tables below.

| Master | Cells | Standard cells | Registers | SRAMs | Standard area (um2) | SRAM area (um2) | Core area (um2) | Utilization (%) | IR drop VDD / VSS (%) | Run time (min) |
|---|---|---|---|---|---|---|---|---|---|---|
| mc_channel | 6243 | 3532 | 610 | 2 | 466 | 123 | 813 | 72.5 | 2.46 / 2.20 | 17 |
| mc_ecc | 4721 | 2468 | 410 | 1 | 334 | 62 | 567 | 69.8 | 2.44 / 2.19 | 14 |
| mc_frontend | 7009 | 3694 | 629 | 2 | 477 | 123 | 842 | 71.2 | 1.99 / 1.78 | 16 |

| Master | SS setup WNS (ps) | SS setup TNS (ps) | SS hold WNS (ps) | FF setup WNS (ps) | FF setup TNS (ps) | FF hold WNS (ps) |
|---|---|---|---|---|---|---|
| mc_channel | 75.2 | 0.0 | 60.1 | 334.8 | 0.0 | 10.2 |
| mc_ecc | 182.3 | 0.0 | 24.6 | 406.1 | 0.0 | 11.1 |
| mc_frontend | 128.3 | 0.0 | 25.9 | 433.0 | 0.0 | 12.8 |

The full channel now carries 2,534 HB4 delay cells (1,797 before),
because its fast window reaches 280 ps against 240 ps before, and the
mini channel 277. The front end's arc from clk_ctrl to clk_div_o at 60 ps
of slew and 20 fF is listed in the table below, in ps.

| Size | SS before | SS after | FF before | FF after |
|---|---|---|---|---|
| full | 202.0 | 182.7 | 98.9 | 89.4 |
| mini | 201.2 | 182.7 | 98.4 | 89.2 |

The fold saved less than its two gates, because QN now drives the INVx4's
larger input (3.1 fF against 1.4 fF) and its clock-to-output rose from
107 to 124 ps at SS. An INVx1 or INVx2 there would save another 15 ps or
so, which was not tried.

The routed channels were timed across their windows, one corner a
session (tests/views/test_lag_window.py, three tests passed at each
size). The slack of the binding check at each end is listed below, in ps.

| Size | SS window | clk_div to clk_ctrl setup at the SS maximum | FF window | clk_ctrl to clk_div hold at the FF maximum |
|---|---|---|---|---|
| full | 340 to 500 | +154.5 | 180 to 280 | +25.0 |
| mini | 190 to 350 | +329.4 | 90 to 190 | +13.1 |

Hold from clk_ctrl to clk_div at SS, which the SDC checks with the fast
window, has +146.2 ps (full) and +72.0 ps (mini) at the SS maximum.

The fast-corner hold of the full front end ends at 6.0 ps, under the
10 ps margin of the partition flow, as in the first build.

After the tops were judged, `make parts` was run again at both sizes
with the committed tree-step hook, because mc_channel and mc_ecc had
been built while that hook still lacked the front end's dont_touch
lines. Both were rebuilt from the tree step, and all twelve Liberty, LEF
and netlist files of the views came out bit for bit the same at full size
(and the twelve checked at mini), so the stage stamps now match the
committed sources.

## 11 Third hardening, with pin edges facing the neighbours

The flat timing of chip9's first baseline showed its worst
inter-partition path, u_fe to u_ch0's command queue, crossing about
430 um of top-level wire: the pin placer had put every channel's
command pins on the channel's west edge and the front end's channel
ports on its east edge, so in chip9 those nets ran round the front end
and past the far side of each channel. flow/partition/pins.tcl now
puts each group of ports on the edge that faces its neighbour in the
rows of chip9 (test chip specification, section 11.4), and the pin
placer picks the position along the edge. Everything from placement on
was rebuilt at both sizes. Synthesis and floorplan did not change.

The full-size masters are listed in the two tables below.

| Master | Cells | Standard cells | Registers | SRAMs | Standard area (um2) | SRAM area (um2) | Core area (um2) | Utilization (%) | IR drop VDD / VSS (%) | Run time (min) |
|---|---|---|---|---|---|---|---|---|---|---|
| mc_channel | 32402 | 18010 | 2234 | 2 | 2240 | 726 | 4102 | 72.3 | 1.27 / 1.24 | 60 |
| mc_ecc | 25857 | 13082 | 2035 | 1 | 1778 | 351 | 3082 | 69.1 | 2.55 / 2.67 | 45 |
| mc_frontend | 36768 | 18266 | 3237 | 2 | 2388 | 702 | 4534 | 68.1 | 0.98 / 0.81 | 49 |

| Master | SS setup WNS (ps) | SS setup TNS (ps) | SS hold WNS (ps) | FF setup WNS (ps) | FF setup TNS (ps) | FF hold WNS (ps) |
|---|---|---|---|---|---|---|
| mc_channel | 0.7 | 0.0 | 37.0 | 335.4 | 0.0 | 15.3 |
| mc_ecc | 9.3 | 0.0 | 24.2 | 399.0 | 0.0 | 7.5 |
| mc_frontend | 47.2 | 0.0 | 25.1 | 399.3 | 0.0 | 7.0 |

The mini masters are listed in the two tables below.

| Master | Cells | Standard cells | Registers | SRAMs | Standard area (um2) | SRAM area (um2) | Core area (um2) | Utilization (%) | IR drop VDD / VSS (%) | Run time (min) |
|---|---|---|---|---|---|---|---|---|---|---|
| mc_channel | 6240 | 3493 | 610 | 2 | 461 | 123 | 813 | 71.9 | 2.46 / 2.20 | 16 |
| mc_ecc | 4837 | 2482 | 410 | 1 | 336 | 62 | 567 | 70.1 | 2.44 / 2.19 | 13 |
| mc_frontend | 6929 | 3682 | 629 | 2 | 477 | 123 | 842 | 71.3 | 1.99 / 1.78 | 16 |

| Master | SS setup WNS (ps) | SS setup TNS (ps) | SS hold WNS (ps) | FF setup WNS (ps) | FF setup TNS (ps) | FF hold WNS (ps) |
|---|---|---|---|---|---|---|
| mc_channel | 34.6 | 0.0 | 57.6 | 311.9 | 0.0 | 11.8 |
| mc_ecc | 194.0 | 0.0 | 32.8 | 409.6 | 0.0 | 14.3 |
| mc_frontend | 132.8 | 0.0 | 20.6 | 429.5 | 0.0 | 3.9 |

## 12 Views rewritten for clock slew and the derate

No master was hardened again. Only the views stage reran, at both
sizes, after flow/partition/views.tcl, the new
flow/partition/model_tables.py and the view settings in
flow/partition.mk changed. The stage log showed the six earlier stages
of every master up to date (`stage.py: .../stamps/finish is up to date`).
The views were written on one core per master (PART_CORES_full=1,
PART_CORES_mini=1), three masters side by side.

### Cause

chip9's judge found the front end's model arc 23.9 ps optimistic against
flat timing, and 27.3 ps of derate on a channel's internal path hidden
inside its setup arc (chip9 run record, section 4). Two behaviours of
OpenSTA 3.1 account for both, and both were seen on the mini ecc slice
before the flow was changed:

- write_timing_model times every arc at the clock slew that the session
  sets, and the views were written at 0 ps. With 60 ps set on clk_ctrl,
  every arc of the mini ecc model moved by about 21.7 ps (setup of
  code_ready 66.0 to 44.3 ps, clock-to-output of code_valid 367.8 to
  389.6 ps at the first load).
- write_timing_model sets the session's derate aside while it works. A
  model written with `set_timing_derate -early 0.95` and `-late 1.05`
  set was identical to one written without. At the top,
  set_timing_derate without `-cell_check` derates a model's delay arcs
  and leaves its check arcs alone (OpenSTA's own set_timing_derate:
  "Cell checks are not derated if no flags are specified").

### Fix

Each corner's session now writes one model at each slew of the index
(10 to 240 ps, PART_SLEWS) without derate, and times the setup and hold
margin of every input again at each slew with the 5% derate set
(PART_DERATE = 0.05 in flow/partition.mk). model_tables.py merges them
into one model: clock-to-output arcs become tables over clock pin slew
and load, and setup and hold arcs tables over clock pin slew that hold
the derated margins. Timed without derate, the margins matched the 222
check arcs of write_timing_model on the mini ecc slice within 0.0001
ps. The SDC is now read without its port budgets, and on the same
slice a model written so was identical to one written with them. A reset's margin leaves
out the clock latency, because its max_delay ignores clock latency,
and the old model's reset arcs were 155 to 163 ps optimistic against
flat timing for that reason. The insertion data of the channel gains a
`crossings` list (specification of the bars, section 8.4). Its figures
are listed in the table below, in ps of slack at the centre of each
window, from this views run.

| Size | Corner | Lag | ctrl to div setup | ctrl to div hold | div to ctrl setup | div to ctrl hold |
|---|---|---|---|---|---|---|
| full | slow | 420 | 99.4 | 153.5 | 203.3 | 491.8 |
| full | fast | 230 | 623.5 | 39.1 | 587.3 | 260.3 |
| mini | slow | 270 | 570.8 | 111.4 | 412.3 | 303.8 |
| mini | fast | 140 | 817.0 | 42.6 | 707.8 | 155.6 |

### Test results

tests/views/test_setup.py is new, and test_hold.py now times the model
and the flat partition under the derate at two clock slews, as
test_setup.py does (specification of the bars, section 10.4). Before the
rewrite, a copy of the views at commit a09dab3
(/var/cache/egeria-cts/archive/views-a09dab3) failed both tests at full
size:

```
E   AssertionError: 2074 of 2406 slacks apart: mc_frontend/por_n input rise at 45 ps +154.9 ps, ...
E   AssertionError: 340 of 340 slacks apart: mc_channel/cmd_tag[5] input fall at 110 ps +29.5 ps, ...
6 failed, 1 passed in 515.73s (0:08:35)
```

The worst gap of model against flat slack (positive where the model is
optimistic) is listed in the table below, in ps, for the full-size
views before and after the rewrite. Reset pins are given apart.

| Master | Check | Before, low slew | Before, high slew | Before, reset pins | After | After, reset pins |
|---|---|---|---|---|---|---|
| mc_channel | setup inputs (45, 130 ps) | +17.2 | -19.9 | +163.0 | -0.20 | 0.00 |
| mc_channel | clock-to-output (45, 130 ps) | +15.7 | +35.8 | | +0.24 | |
| mc_channel | hold inputs (30, 110 ps) | +19.7 | +29.5 | | +0.14 | |
| mc_ecc | setup inputs | +12.5 | -22.3 | +162.7 | -0.17 | 0.00 |
| mc_ecc | clock-to-output | +15.9 | +36.2 | | +0.21 | |
| mc_ecc | hold inputs | +17.3 | +27.3 | | +0.22 | |
| mc_frontend | setup inputs | +22.1 | -23.2 | +154.9 | -0.22 | 0.00 |
| mc_frontend | clock-to-output | +15.6 | +35.5 | | +0.27 | |
| mc_frontend | hold inputs | +17.4 | +27.1 | | +0.10 | |

The old model was optimistic at the tool's slews, because its check
arcs left out the derate and its arcs were timed at 0 ps, and its input
setup arcs turned pessimistic at the stock tree's slews, where the flat
capture clock arrives later than the model assumed. The figures before
the rewrite come from the copy of the views, timed with the final tests.

After the rewrite every view test passed at both sizes. The results are
listed in the table below.

| Size | Command | Result |
|---|---|---|
| full | `PARTITION_VIEWS=build/views/full python3 -m pytest tests/views -q` | 18 passed in 545.3 s |
| mini | `PARTITION_VIEWS=build/views/mini python3 -m pytest tests/views -q` | 18 passed in 129.9 s |

At mini size the worst setup gap was +0.08 ps (mc_channel), and the
worst hold gap +0.18 ps (mc_channel). The views stage took 44 minutes
at full size, most of it the front end, whose interface pins are timed at
eight slews at each corner, and 2.5 minutes at mini size.

### Failures on the way

The first version of the setup test put 5 fF on every output with
set_load, and the full ecc slice and channel then failed on outputs by
up to 17.8 ps (`mc_ecc/rd_ready output rise at 45 ps -15.0 ps`). OpenSTA
drops the parasitics of a port's own net once set_load is put on the
port (report_net gave 4.09 fF of wire on rd_ready without it and 0.00
with it), while the model counts that wire in its pin capacitance. The
test now puts no load on the outputs. The first version also kept one
path per endpoint, which hid the clk_ctrl arcs of the channel's reset
pins behind their clk_div arcs in the model. `compare_interface` in
tests/views/partition_timing.py replaces `model_hold_ps` and
`flat_hold_ps` of section 8, which read a scalar hold constraint.

### Not run or not checked

- No top-level run was made with the new views, so chip9's flat figures
  and the tool's plan are not yet redone on them.
- The model's clock-to-output arcs hold the latest path only, so hold
  seen from the receiving partition still uses the late arc. It is not
  compared with flat timing.
- The data pins are timed at 0 ps input slew in the views and the tests.
  The slew that the top-level data wires deliver is not in the model.
- The load axis of the clock-to-output tables is write_timing_model's
  own. The tests compare outputs at no external load only.

## 13 Front end with a fifth channel port (nch5)

chip11 needs a front end with five channel ports, so mc_frontend was
hardened once more with NCH = 5 at both sizes, as a master of its own
(`make part-variant SIZE=full|mini VARIANT=nch5`). The variant passes
`VERILOG_TOP_PARAMS` on the ORFS command line (`NCH 5` at full size, and
mini's front-end set of masters.mk with `NCH 5` at mini), and its own
pin script, flow/partition/pins_nch5.tcl. That script keeps chip9's
edges for copies 0 to 3 and puts copy 4's ch_* and ecc_* ports on the
west 60% of the north edge, which faces chip11's fifth pair, with the
host port on the east 40%. Every other setting and script is the stock
one, the power grid included. The variant's parameters are hashed with
every stage and its pin script is an input of placement, through
PART_VARIANT_ENV_nch5 and PART_VARIANT_PLACE_nch5 in flow/partition.mk.
The stage inputs of the three frozen masters and of ecc2 are unchanged,
and only their views stage would rerun, because flow/partition.mk is one
of its inputs. The views were written to build/views/SIZE-nch5, with the
channel and the ECC slice linked from build/views/SIZE.

The figures of the final report and the views are listed in the three
tables below, in the form of section 5 (insertion at 60 ps of clock pin
slew). Run time is summary.py's sum of the stage logs on four cores
(full) and two cores (mini), with the views stage left out. The whole
`make part-variant` took 5,493 s at full size, 65 minutes of it in the
views stage, and 1,155 s at mini size, while other runs shared the
machine.

| Master | Cells | Standard cells | Registers | SRAMs | Standard area (um2) | SRAM area (um2) | Core area (um2) | Utilization (%) | IR drop VDD / VSS (%) | Run time (min) |
|---|---|---|---|---|---|---|---|---|---|---|
| full mc_frontend nch5 | 39895 | 19915 | 3524 | 2 | 2606 | 702 | 4830 | 68.5 | 0.90 / 0.77 | 29 |
| mini mc_frontend nch5 | 7837 | 4222 | 707 | 2 | 544 | 123 | 936 | 71.3 | 1.99 / 1.78 | 13 |

| Master | SS setup WNS (ps) | SS setup TNS (ps) | SS hold WNS (ps) | FF setup WNS (ps) | FF setup TNS (ps) | FF hold WNS (ps) |
|---|---|---|---|---|---|---|
| full mc_frontend nch5 | 22.6 | 0.0 | 19.1 | 392.4 | 0.0 | 9.2 |
| mini mc_frontend nch5 | 109.5 | 0.0 | 21.5 | 431.4 | 0.0 | 9.5 |

| Master | Clock pin | Corner | Registers | SRAM pins | Mean (ps) | Earliest (ps) | Latest (ps) | Skew (ps) |
|---|---|---|---|---|---|---|---|---|
| full nch5 | clk_ctrl | slow | 1964 | 0 | 193.3 | 170.7 | 214.1 | 43.3 |
| full nch5 | clk_host | slow | 1557 | 2 | 185.4 | 169.8 | 202.5 | 32.7 |
| full nch5 | clk_ctrl | fast | 1964 | 0 | 115.4 | 99.7 | 128.6 | 28.9 |
| full nch5 | clk_host | fast | 1557 | 2 | 110.1 | 99.3 | 121.1 | 21.8 |
| mini nch5 | clk_ctrl | slow | 443 | 0 | 160.2 | 149.2 | 172.4 | 23.2 |
| mini nch5 | clk_host | slow | 261 | 2 | 144.0 | 135.7 | 156.9 | 21.2 |
| mini nch5 | clk_ctrl | fast | 443 | 0 | 88.8 | 82.1 | 95.8 | 13.7 |
| mini nch5 | clk_host | fast | 261 | 2 | 81.0 | 76.6 | 87.4 | 10.9 |

The lines below are from the final reports.

```
full  Corner slow: setup_wns_ps 22.63 setup_tns_ps 0.00 hold_wns_ps 19.10 hold_tns_ps 0.00
full  Corner fast: setup_wns_ps 392.39 setup_tns_ps 0.00 hold_wns_ps 9.17 hold_tns_ps 0.00
full  [INFO DRT-0199]   Number of violations = 0.
full  Percentage drop  : 0.90 %    (VDD)   Percentage drop  : 0.77 %    (VSS)
mini  Corner slow: setup_wns_ps 109.52 setup_tns_ps 0.00 hold_wns_ps 21.53 hold_tns_ps 0.00
mini  Corner fast: setup_wns_ps 431.38 setup_tns_ps 0.00 hold_wns_ps 9.52 hold_tns_ps 0.00
mini  Percentage drop  : 1.99 %    (VDD)   Percentage drop  : 1.78 %    (VSS)
```

Both sizes close at SS and FF, and both meet the partition's 2% share of
IR drop (test chip specification, section 11.3) with the stock grid, the
mini one by 0.01 points only, so no grid of its own was needed. The full
front end's clk_ctrl insertion at SS is 193.3 ps, 32.5 ps more than the
four-channel master's 160.8 ps, because its clk_ctrl tree reaches
1,964 registers against 1,695. The clk_ctrl to clk_div_o arc at 60 ps of slew and
20 fF is 181.4 ps at SS and 88.9 ps at FF (182.6 and 89.3 ps on the
four-channel master). Fast-corner hold ends at 9.2 ps (full) and 9.5 ps
(mini), under the flow's 10 ps margin, as on the other front ends.

The view tests of section 8 passed on the views of both sizes, 18 of 18
at each (352 s at full size, 80 s at mini), run on a folder of the
size's name linked to build/views/SIZE-nch5, because the tests read the
lag window by that name. DRC and LVS of the variant's layout were not run.

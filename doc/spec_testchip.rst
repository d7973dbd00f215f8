..
   ==================================================================
   spec_testchip.rst: test chip clocks, lag window and floorplans
   ==================================================================

11 Test chip
============

The test chip is a memory controller of nine partitions on ASAP7. Its
three masters are hardened once by the stock flow and frozen. The top
level holds the partition instances, the clock mux and the pins, and no
registers. Its masters, ports and behaviour are given in the sections
that follow this one.

11.1 Clocks
-----------

The clocks are listed in the table below. Each mode has its own SDC,
with case analysis on the static select pin bypass_en.

========== ======================================= ============ ============ ==============================
Clock      Source                                  func (ps)    bypass (ps)  Sinks in chip9
========== ======================================= ============ ============ ==============================
clk_ctrl   pad clk_ctrl_i through the clock mux    1000         replaced     u_ch0-3, u_ecc0-3, u_fe
clk_byp    pad clk_byp_i through the clock mux     absent       1250         as clk_ctrl
clk_div    divide-by-2 in u_fe, pin clk_div_o      2000         2500         u_ch0-3
clk_host   pad clk_host_i, asynchronous            1250         1250         u_fe
========== ======================================= ============ ============ ==============================

The trunk after the clock mux is shared by both modes, so a trunk that
balances clk_ctrl also balances clk_byp. Only the window changes, with
the period.

Every chip pin is timed against the clock of its group, with 30% of
that clock's period taken by logic outside the chip as the maximum
input and output delay, and zero as the minimum. The groups are listed
in the table below.

=================================================== ==========
Pins                                                Clock
=================================================== ==========
host port and rst_host_n                            clk_host
rst_ctrl_n, por_n and div_phase                     clk_ctrl
DRAM port and rst_div_n                             clk_div
=================================================== ==========

11.2 Divided-clock lag window
-----------------------------

clk_div is synchronous to clk_ctrl but always lags it at the channels,
because it is made by a register in the front end and then crosses the
top. The lag is defined at each channel's clock pins, as the arrival of
clk_div at the clk_div pin minus the arrival of clk_ctrl at the
clk_ctrl pin. Hardening applies the same quantity as source latency on
the channel's clk_div port, so the tool, the bar and the hardened
channel all speak of one number.

With clk_ctrl balanced, the front end's clk_ctrl pin is reached
``ins_ctrl(ch) - ins_ctrl(fe)`` before a channel's. The lag at a
channel is therefore

``lag = ins_ctrl(ch) - ins_ctrl(fe) + gen + trunk_div(fe, ch)``

where ``gen`` is the front end's arc from its clk_ctrl pin to
clk_div_o and ``trunk_div`` the clk_div trunk delay. The divider is
clocked from the clk_ctrl pin ahead of the front end's own tree, so
``gen`` is one clock-to-output and one buffer, estimated at 150 ps at SS
and 80 ps at FF before hardening. A direct clk_div trunk to the farthest
channel of chip9 (about 250 um) was estimated at 50 ps at SS and 30 ps
at FF, and the difference of insertion delays between masters at
plus or minus 40 ps at SS and 25 ps at FF. The window is centred on
the resulting smallest reachable lag and extends by 80 ps at SS and
50 ps at FF on each side, which covers the spread of the estimates with
room for the balance. The windows are listed in the table below.

====== ============ ============ ============
Corner Minimum (ps) Centre (ps)  Maximum (ps)
====== ============ ============ ============
SS     80           160          240
FF     40           90           140
====== ============ ============ ============

Each channel is hardened against the union of both windows (early
source latency 40 ps, late 240 ps on clk_div), because the partition
flow loads both corners with one SDC. The tool aims at the centre at
both corners. The register lag, which adds the channel's own clk_div
insertion minus its clk_ctrl insertion, is reported beside the bar, and
clk_ctrl to clk_div paths inside the channels are part of the flat setup
and hold checks.

11.3 Power
----------

The IR-drop limit of 5% of the supply is shared between the levels,
because their drops add. A partition may drop 2% inside itself and the
top 3% from the supply to the partitions' power pins.

11.4 Floorplans
---------------

Partitions do not abut. All top-level signal and clock routing runs in
the channels between partitions, because each partition abstract
obstructs every signal layer that the top routes on. Instances are
placed with orientations R0, MX and MY only. The arrangements are listed
in the table below.

============ =====================================================================================
Name         Arrangement and use
============ =====================================================================================
chip9        front end in the middle, two ECC and channel pairs on each side (the east pairs MY),
             copies at different distances from the clock pads, one placement and routing
             blockage in a channel, one dont-touch net crossing a channel; the first block,
             frozen with its baseline before the tool is tuned on it
chip11       chip9 plus a fifth pair mirrored (MX) onto the opposite side of the front end;
             not built and not used before the second release
chip9-ecc2   chip9 with mc_ecc re-hardened from a netlist drop that changes its insertion delay by
             at least 10%; not built and not used before the second release
mini         chip9's arrangement with the small parameter set, run end to end in CI; not a bar
============ =====================================================================================

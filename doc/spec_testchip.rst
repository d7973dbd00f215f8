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
------------------------------

clk_div is synchronous to clk_ctrl but always lags it at the channels,
because it is made by a register in the front end and then crosses the
top. The lag is defined at each channel's clock pins, as the arrival of
clk_div at the clk_div pin minus the arrival of clk_ctrl at the
clk_ctrl pin. Hardening applies the same quantity as source latency on
the channel's clk_div port, so the tool, the bar and the hardened
channel all speak of one number.

With clk_ctrl balanced, the front end's clk_ctrl pin is reached
``ins_ctrl(ch) - ins_ctrl(fe)`` before a channel's, and the balanced
clk_div trunk brings every channel to the farthest one's arrival. The
lag at a channel is therefore

``lag = ins_ctrl(ch) - ins_ctrl(fe) + gen + trunk_div(fe, far)``

where ``gen`` is the front end's arc from its clk_ctrl pin to
clk_div_o and ``trunk_div`` the clk_div trunk delay to the farthest
channel. The divider register is clocked from the clk_ctrl pin ahead of
the front end's own tree, and its QN drives u_clk_div_buf, one inverter,
and the port buffer (a BUFx12f). The windows were set from the terms
estimated on the first hardening and the placed tops (a generation delay
of 152 ps at SS and 73 ps at FF after the output stage was folded, and
the planner's shortest clk_div trunk), and the terms measured after the
second hardening are listed in the table below, in ps, at SS and FF.

================================== ============ ============ ============ ============
Term                               full SS      full FF      mini SS      mini FF
================================== ============ ============ ============ ============
ins_ctrl(ch) - ins_ctrl(fe)        -9           -7           5            2
gen at 20 fF, model of clk_div_o   183          89           183          89
lag planned by the tool            413 to 422   230 to 238   281          137 to 139
================================== ============ ============ ============ ============

The generation delay is about 120 ps of clock-to-output of the
DFFASRHQNx1 at SS, which the ASAP7 library cannot shorten much, and
about 60 ps of gates. An earlier estimate of 150 ps for ``gen`` and 50
ps for the trunk gave a window of 80 to 240 ps at SS, which no trunk can
reach on either size, because the clk_div pins of chip9's far channels
lie about 310 um from the front end's output. The window is centred on
the smallest reachable lag and extends by 80 ps at SS and 50 ps at FF on
each side, which covers the error of the estimates with room for the
balance. Because chip9 and mini place their partitions differently,
each size has its own window. The windows are listed in the table
below.

====== ====== ============ ============ ============
Size   Corner Minimum (ps) Centre (ps)  Maximum (ps)
====== ====== ============ ============ ============
full   SS     340          420          500
full   FF     180          230          280
mini   SS     190          270          350
mini   FF     90           140          190
====== ====== ============ ============ ============

Each channel is hardened against its size's window. The partition flow
loads both corners with one SDC, so the window is written as one source
latency on clk_div (the FF maximum) and one clock uncertainty for each
check between clk_ctrl and clk_div, so that setup between the clocks is
checked over the SS window and hold over the FF window. A lag inside the
window then costs the channel no logic depth, because mc_related_fifo
compares each side's pointer with a registered copy of the other side's.
Setup at FF and hold at SS between the two clocks, which the SDC checks
with the other corner's window, are timed on the routed channel at both
ends of each corner's own window, one corner a session (view test
``test_lag_window``). The tool aims at the centre at both corners. The
register lag, which adds the channel's own clk_div insertion minus its
clk_ctrl insertion, is reported beside the bar, and clk_ctrl to clk_div
paths inside the channels are part of the flat setup and hold checks.
The bars' 5% early and late derate (section 10.1) scales the lag that
the judge reads by 1.05 late and 0.95 early, so the tool aims the lag
without derate at the middle of ``[low / 0.95, high / 1.05]`` (section
6.1): 358 to 476 ps at SS and 189 to 267 ps at FF for full size. A
check between the two clocks inside a channel mixes the analyses (late
capture against early launch), and there the derate adds 5% of both
clocks' whole latency, about 37 ps at FF on chip9, which the channels'
own hardening did not allow for. Hold from clk_ctrl to clk_div inside a
channel therefore holds only while the lag without derate stays below
about 250 ps at FF.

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

Each master's pins are placed on the edges that face its neighbours in
the rows of chip9, so that mirrored copies face inwards as well. The
pin placer then chooses the position along the edge. The edges are
listed in the table below, in the master's own coordinates (before
mirroring).

============ ======================================= =====================================
Master       Edge                                    Ports
============ ======================================= =====================================
mc_channel   east (towards its ECC slice and the     cmd_*, wr_*, rd_*
             front end)
mc_channel   west (chip edge)                        dram_*
mc_ecc       west (towards its channel)              code_*, rd_*
mc_ecc       east (towards the front end)            wr_*, log_*, rsp_*
mc_frontend  west, upper half                        ch_* and ecc_* of copy 0
mc_frontend  west, lower half                        ch_* and ecc_* of copy 1
mc_frontend  east, upper half                        ch_* and ecc_* of copy 2
mc_frontend  east, lower half                        ch_* and ecc_* of copy 3
mc_frontend  north (chip edge)                       host_*
============ ======================================= =====================================

Clock, reset and mode pins are left to the placer. Before these edges
were set, the placer put every channel's command pins on its west edge
and the front end's on its east edge, and on chip9 those nets ran about
430 um round the front end.

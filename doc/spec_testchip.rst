..
   ==================================================================
   spec_testchip.rst: test chip clocks, lag window and floorplans
   ==================================================================

11 Test chip
============

The test chip is a memory controller of nine partitions on ASAP7, or
eleven in the arrangement chip11. Its three masters are hardened once by the stock flow and frozen. The top
level holds the partition instances, the clock mux and the pins, and no
registers. Its masters, ports and behaviour are given in the sections
that follow this one.

11.1 Clocks
-----------

The clocks are listed in the table below. Each mode has its own SDC,
with case analysis on the static select pin bypass_en (0 in func, 1 in
bypass). The controller clock keeps the name clk_ctrl in both modes and
enters at the pad that the mux passes.

========== ======================================= ============ ============ ==============================
Clock      Source                                  func (ps)    bypass (ps)  Sinks in chip9
========== ======================================= ============ ============ ==============================
clk_ctrl   pad clk_ctrl_i (func) or clk_byp_i      1000         1250         u_ch0-3, u_ecc0-3, u_fe
           (bypass) through the clock mux
clk_div    divide-by-2 in u_fe, pin clk_div_o      2000         2500         u_ch0-3
clk_host   pad clk_host_i, asynchronous            1250         1250         u_fe
========== ======================================= ============ ============ ==============================

The trunk after the clock mux is shared by both modes, so a trunk that
balances clk_ctrl in one mode balances it in the other. Only the window
changes, with the period.

The constraints of both modes, for the top and for the partitions, are
given in section 11.5.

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
window then costs the channel no logic depth, because each crossing FIFO
compares its pointer only with synchronizer copies of the other end's.
Setup at FF and hold at SS between the two clocks, which the SDC checks
with the other corner's window, are timed on the routed channel at both
ends of each corner's own window, one corner a session (view test
``test_lag_window``). The register lag, which adds the channel's own clk_div insertion minus its
clk_ctrl insertion, is reported beside the bar, and clk_ctrl to clk_div
paths inside the channels are part of the flat setup and hold checks.
The bars' 5% early and late derate (section 10.1) scales the lag that
the judge reads by 1.05 late and 0.95 early, so the lag without derate
must lie in ``[low / 0.95, high / 1.05]``: 358 to 476 ps at SS and 189 to
267 ps at FF for full size. A check between the two clocks inside a
channel mixes the analyses (late capture against early launch for
hold), and there the derate adds 5% of both clocks' whole latency, about
37 ps at FF on chip9, which the channels' own hardening did not allow
for, and the top's uncertainty applies as well. When the channel's
views carry their crossings (section 4.5), the tool narrows that range
per channel so that every crossing keeps the 20 ps hold margin at FF and
a setup slack of at least zero at SS, and aims at the middle of what
the channels share (section 6.1.1). With the crossing figures that
chip9's judged run implies, hold from clk_ctrl to clk_div then holds
only while the lag without derate stays below about 213 ps at FF.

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
chip11       chip9 plus a fifth pair mirrored (MX) onto the opposite side of the front end
             from the clock pins, in a third row, with the front end of five channel ports
             (variant nch5); the tool is not run on it before the second release
chip9-ecc2   chip9 with mc_ecc re-hardened from a netlist drop that changes its insertion delay by
             at least 10% (two clock buffers at its clk_ctrl pin, +61.1 ps at SS at full size);
             built once from commit facdcf6 and held out, the tool not tuned on it
mini         chip9's arrangement with the small parameter set, run end to end in CI; not a bar
============ =====================================================================================

chip11 keeps chip9's nine partitions in their columns and rows and adds
a third row, far, north of the front end. The fifth ECC slice (u_ecc4)
is placed in the front end's column and the fifth channel (u_ch4) in the
west ECC column, both mirrored MX, so that the pair faces the front end
across the row channel. The clock pins are on the south edge, so u_ch4
is the channel farthest from the clock root, and the copies of each
master sit at clearly different distances from it. Its channels are those of chip9,
with one more row gap of the same width (40 um at full size, 15 um at
mini), and the west ECC column is as wide as a channel. The blockage
lies beside the north row as in chip9, rd_valid[0] is dont-touch, and
the fifth channel's DRAM pins may also be placed on the north edge.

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
nch5         west and east halves as above           ch_* and ecc_* of copies 0 to 3
nch5         north, west 60%                         ch_* and ecc_* of copy 4
nch5         north, east 40%                         host_*
============ ======================================= =====================================

The rows marked nch5 belong to the front end of chip11, whose fifth
pair lies north of it (``flow/partition/pins_nch5.tcl``). Clock, reset
and mode pins are left to the placer. Before these edges
were set, the placer put every channel's command pins on its west edge
and the front end's on its east edge, and on chip9 those nets ran about
430 um round the front end.

11.5 Constraints
----------------

Each mode has one top-level SDC (flow/top/func.sdc and bypass.sdc), and
each master one partition SDC that serves both corners. The top's
constraints are the ones that the bars and signoff judge, and both top
runs, the baseline's and the tool's, repair against them. Figures marked
assumed stand for the devices and board outside the chip, which are not
part of this design.

The figures that apply to every clock and pin of the top are listed in
the table below.

============================ ====================================== ==========
Item                         Figure                                 Source
============================ ====================================== ==========
Setup uncertainty            20 ps on every clock, both modes       assumed
Hold uncertainty             5 ps on every clock, both modes        assumed
Derate                       0.95 early and 1.05 late on every      section
                             cell and net delay, clock and data     10.1
Input driver                 BUFx4_ASAP7_75t_R at every input,      assumed
                             clock inputs included
Output load                  5 fF at every output                   assumed
Transition limit             320 ps on every net                    Liberty
============================ ====================================== ==========

Every budget is stated against the clock that the device outside sees
at the chip's pins. A host device sees clk_host_i. A DRAM device sees
only the controller's pad clock (clk_ctrl_i, or clk_byp_i in bypass) and
acts at the pad edges where div_phase is low, which are exactly the
rising edges of clk_div. Every budget therefore counts from the pad
edge, and the chip's own clock latency up to the capturing or launching
register lies inside the path. The port groups are listed in the table
below, with the delay taken outside the chip as a share of the named
period (assumed) and zero as the minimum.

==================== ============================== ================ =========== ======================
Pins                 Clock seen outside             Period           Max delay   Exceptions
==================== ============================== ================ =========== ======================
host port            clk_host at clk_host_i         clk_host         30%         none
div_phase            clk_ctrl at its pad            clk_ctrl         30%         none
DRAM port            clk_ctrl at its pad, at        clk_div (twice   30%         two-cycle setup, hold
                     clk_div edges                  clk_ctrl)                    on the same edge
resets               asynchronous                   none             one         no hold check
                                                                     clk_ctrl
                                                                     period
==================== ============================== ================ =========== ======================

A DRAM transfer takes two pad cycles, because the device launches and
samples only at clk_div edges. The paths from the DRAM inputs therefore
carry a setup multiplier of two and a hold multiplier of one, both
counted in launch periods, and the paths to the DRAM outputs the same
counted in capture periods. The testbench asserts at every pad edge that div_phase is
low exactly where clk_div rises. Because the budgets count from the pad,
each DRAM input needs hold delay of about the clock latency of its
channel's registers (roughly 880 ps at SS and 600 ps at FF on chip9),
which the top's hold repair inserts.

Each reset (por_n, rst_ctrl_n, rst_div_n, rst_host_n) is asserted
asynchronously in the domains that it clears, reaches every other
domain through a two-stage synchronizer, and is released through a
two-stage synchronizer everywhere. From its pin to the first stage it keeps a bound
of one controller period in the mode (1000 ps in func, 1250 ps in
bypass), with clock latency ignored, and no hold check. The bound covers
the crossing of por_n and rst_ctrl_n into the clk_host domain of u_fe and
of rst_host_n into its clk_ctrl domain.

Every partition SDC times each port against the mean clock arrival of
the partition's own registers (signoff's at_mean_arrival), with 40% of
the period taken outside the port and zero as the minimum. Its resets
carry no input delay and keep a bound of half the controller period
into every domain, with clock latency ignored and no hold check, and
the channel's clk_div carries the lag window of section 11.2 as source
latency and uncertainty. In the front end every path between clk_host
and clk_ctrl runs through the Gray-pointer FIFOs, and each is bounded
by the period of its launching clock with clock latency ignored and no
hold check. The bound keeps the bits of a pointer or state within one
source period of each other at the first synchronizer stage, and lets
a slot settle at its readers before the pointer that announces it has
crossed. A partition SDC sets no
uncertainty, derate, driving cell or load. The partitions were hardened
without them, and the top applies its uncertainty and derate once, to
flat timing and to the models alike. The models carry the derate of the
partition's own delays inside their check arcs (section 8.1), so that it
is counted neither twice nor not at all.

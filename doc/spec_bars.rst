..
   ==================================================================
   spec_bars.rst: partition views, budgets and bars
   ==================================================================

8 Partition views
=================

8.1 Files
---------

Every partition master is hardened once by the stock flow at SS and FF
and then frozen. Its views are listed in the table below.

==================================== ==================================================
View                                 Use
==================================== ==================================================
MASTER.lef                           abstract, obstructing every signal layer
MASTER.gds                           layout for the merged chip
MASTER.v                             routed netlist, for flat timing
MASTER_CORNER.spef                   extracted parasitics per corner, for flat timing
MASTER_CORNER.lib                    timing model per corner, sections 8.2 and 8.3
MASTER_CORNER.insertion.json         mean, earliest and latest register latency per
                                     clock pin and slew, and the crossings of
                                     section 8.4, for the judge and the tool
==================================== ==================================================

Each corner is written in OpenROAD sessions of its own, with exactly
one corner's libraries loaded, on the routed database with that
corner's parasitics. With several corners loaded, the fast model takes
the slow clock-to-output. One session extracts and writes the corner's
SPEF, the abstract and the insertion figures, and each clock slew's
model and check margins then take a session of their own that reads
that SPEF, side by side, so that the front end's views take two rounds
of slew sessions rather than one session of every slew in turn. The partition's SDC is read without its port
budgets and sets no driving cell, because a driving cell adds about
25 ps to every arc of the model and hides hold misses at the top.

8.2 Clock-tree-path groups
--------------------------

Every clock pin of a model carries a ``min_clock_tree_path`` and a
``max_clock_tree_path`` timing group, indexed by input transition. Both
hold the mean clock latency from the pin over the partition's registers
and SRAM clock pins, measured on the routed and extracted partition at
each slew of the index. The mean is used in both groups because the
earliest and latest register of one master can lie over 100 ps apart,
which would widen the early-analysis spread by that much with a perfect
trunk. Each partition hangs its SRAM clock pins on its register tree, so
its own skew stays small.

The slew index is 10, 20, 40, 60, 90, 120, 160 and 240 ps (PART_SLEWS).
On chip9 the tool's trunk delivered 33 to 72 ps at SS and 23 to 66 ps at
FF to the partition clock pins, and the stock tree 40 to 219 ps and 31
to 215 ps.

8.3 Arcs over clock slew and the derate
---------------------------------------

write_timing_model times every arc at the clock slew that the session
sets on the clock pins, and it sets the session's timing derate aside
while it works. The top's derate (section 10.1) is written without
``-cell_check``, and OpenSTA then derates the delay arcs of a model but
never its setup and hold arcs. The arcs of the model are therefore made
as listed in the table below, so that the model with the top's derate
gives what the flat partition gives with the same derate.

====================== =============================== ==================================
Arc                    Table                           Timed with
====================== =============================== ==================================
clock-to-output        clock pin slew by output load   no derate (the top derates it)
setup, hold            clock pin slew by data pin slew the derate of the bars
clock tree path        clock pin slew                  no derate (section 8.2)
====================== =============================== ==================================

One model is written at each slew of the index and the check margins
are timed again at each slew with the derate set, 0.95 early and 1.05
late (PART_DERATE in flow/partition.mk is the one place that holds the
5%), and at each data pin slew of 10, 40, 80, 120, 160, 240 and 320 ps
(PART_DATA_SLEWS). write_timing_model times its check arcs with the
data pins at zero slew, while the top drives the partition inputs over
long nets. On mini's baseline an input from the front end arrived at
u_ch0 with 131 ps of slew, and the hold delay cell behind the pin took
about 47 ps more than at zero, so a check arc over clock slew alone
read setup 48.8 ps better than flat timing (section 10.4). A setup margin is the data arrival from the pin at zero, late,
minus the capture clock latency, early, plus the library setup time. A
hold margin is the capture latency, late, minus the data arrival, early,
plus the library hold time. flow/partition/model_tables.py merges the
models and the margins into one model. The margin of a reset pin leaves
the clock latency out, because its max_delay is written with
``-ignore_clock_latency`` both in the partition's SDC and in the top's.
The model's other arcs were written by write_timing_model as before and
carry no derate.

8.4 Crossings between clock pins
--------------------------------

The insertion data of a master with more than one clock pin holds a
list ``crossings``. Each entry gives the worst slack of the register
paths inside the partition from a launch clock to a capture clock, for
setup and for hold, as in the example below.

.. code-block:: json

   {"launch": "clk_ctrl", "capture": "clk_div", "check": "setup",
    "slack_ps": 99.4, "lag_ps": 420.0}

The slack is timed in that corner's session with the derate of the bars
on the partition's own cells and nets, with the SDC's uncertainties
between the two clocks set to zero, and with the source latency of
clk_div at ``lag_ps``, the centre of that size's lag window at that
corner (test chip specification, section 11.2): 420 and 230 ps at full
size, 270 and 140 ps at mini size. The source latency is not derated,
so it stands for the lag as the judge reads it. Each slack is the worst
over the slew index, with both clock pins at the same slew. A slack
moves by one ps per ps of lag. It grows with the lag for setup from
clk_ctrl to clk_div and for hold from clk_div to clk_ctrl, and it
shrinks with the lag for the other two. The front end's clk_ctrl and
clk_host are asynchronous, so its list is empty.

9 Budgets
=========

9.1 Window
----------

The window at the functional controller period of 1000 ps is 50 ps. The
planned spread, scheduled offsets included, may take the window less
the growth from plan to routed chip that the runs have measured and a
reserve of 5 ps. The first budget, in the table below, set the planning
target at 0.4 of the window before any chip had been routed.

====================================================================== ========
Item                                                                   Share
====================================================================== ========
Predicted spread after refinement, scheduled offsets included           20 ps
Estimate-to-extracted error of trunk delay (calibrated RC, slew < 90)    15 ps
Model error of partition insertion delay at the delivered slew            5 ps
Growth of the spread under the 5% late derate                             3 ps
Reserve                                                                   7 ps
====================================================================== ========

The measured growth covers the second to fourth lines together, because
the judge reads the routed chip with its extracted trunk, the models'
insertion at the delivered slew and the derate. It is listed in the
table below for the tool's runs at commit a402c13 (chip9 and mini), in
ps, as the largest spread of each clock over modes, corners and analyses.

======== ====== ========= ============ ========= ========
Clock    Size   Window    Planned      Measured  Growth
======== ====== ========= ============ ========= ========
clk_ctrl chip9  50        10.0         25.3      15.3
clk_ctrl mini   50        15.5         26.2      10.7
clk_div  chip9  100       3.6          40.4      36.9
======== ====== ========= ============ ========= ========

The target was the smallest share over clocks that left each clock's
largest growth and the reserve inside its window, ``(50 - 15.3 - 5) /
50 = 0.59`` for clk_ctrl and ``(100 - 36.9 - 5) / 100 = 0.58`` for
clk_div, and was set at 0.55 of the window.

The refinement now times the trunk on the RC of its planned corridors
(section 6.6 of the egeria-cts specification) in place of a global
route of the trunk nets. The growth measured on the first chip9 run
with it (commit 00abe70, ``runs/chip9.md``, section 9) is listed in the
table below, in ps, corner by corner, since the FF spread of the plan
shrank on the routed chip while the SS spread grew.

======== ==================== ======= ======== ======
Clock    Corner and analysis  Planned Measured Growth
======== ==================== ======= ======== ======
clk_ctrl SS late              10.8    22.3     11.5
clk_ctrl SS early             11.8    23.9     12.1
clk_ctrl FF late              17.3    11.1     -6.2
clk_div  SS late              2.1     21.4     19.3
clk_div  FF late              1.5     17.2     15.7
======== ==================== ======= ======== ======

The target is again the smallest share over clocks that leaves each
clock's largest growth and the reserve inside its window: ``(50 - 12.1
- 5) / 50 = 0.658`` for clk_ctrl and ``(100 - 19.3 - 5) / 100 =
0.757`` for clk_div. It is set at 0.65 of the window, rounded down
(32.5 ps for clk_ctrl in the functional mode). The run of commit
559e4b5 used 0.66, which leaves the window 0.1 ps short at run A's
growth. The runs with scheduled offsets grew less on clk_ctrl (6.2 ps
at commit 559e4b5 and 0.7 ps at commit b32bd12) and up to 23.8 ps on
clk_div, which leaves clk_div ``(100 - 23.8 - 5) / 100 = 0.71``, so
the target stands. The trunk and the offsets are shared by both
modes, so the functional mode's figure binds, and bypass mode's larger
window (62.5 ps) is not spent.

Trunk runs of different nets that share a grid line now get lanes of
their own (section 6.3 of the egeria-cts specification). The growth
measured on the two chip9 runs with lanes is listed in the table below,
in ps, as planned and measured spread with the growth between them: run
D (commit 434dfdc, without the vias of section 9.3, target 0.65) and
run E (commit 8f3bb5f, with them, target 0.80), both in ``runs/chip9.md``,
section 10.

======== ==================== ================== ==================
Clock    Corner and analysis  Run D              Run E
======== ==================== ================== ==================
clk_ctrl SS late              27.7, 31.3, 3.6    34.2, 32.7, -1.5
clk_ctrl SS early             27.3, 30.9, 3.6    33.2, 31.9, -1.3
clk_ctrl FF late              20.4, 13.2, -7.2   25.6, 20.2, -5.4
clk_ctrl FF early             17.5, 11.7, -5.8   22.4, 16.0, -6.4
clk_div  SS late              4.5, 10.6, 6.1     5.5, 13.9, 8.4
clk_div  SS early             4.0, 9.6, 5.6      5.1, 10.5, 5.4
clk_div  FF late              3.4, 4.2, 0.8      3.1, 10.2, 7.1
clk_div  FF early             3.1, 3.7, 0.6      2.7, 8.2, 5.5
======== ==================== ================== ==================

The same rule over both runs gives ``(50 - 3.6 - 5) / 50 = 0.828`` for
clk_ctrl and ``(100 - 8.4 - 5) / 100 = 0.866`` for clk_div. The target
is set at 0.80 of the window (40 ps for clk_ctrl in the functional
mode), rounded down to a twentieth as before. It was first derived from
run D alone, whose plan did not carry the vias, and run E, planned with
it and with the vias, grew less on clk_ctrl, so the figure stands.
The tool's run of release 1.1 (``runs/release-1.1.md``) grew at most
2.1 ps on clk_ctrl (31.0 planned, 33.1 routed at SS late) and 5.3 ps
on clk_div (1.2 and 6.5), inside both runs' figures.

The eco target (window.eco_target) takes the same bound rounded down to
a hundredth, 0.82 of the window (41 ps for clk_ctrl in the functional
mode), so that an edit of the previous trunk keeps the measured growth
of 3.6 ps and the reserve of 5 ps. The twentieth given up by the
planning target is a rounding margin, while a replan of a clock moves
every arrival of it that was signed off on the previous trunk.

9.2 Hold margin
---------------

Inter-partition hold is judged by flat timing at FF. The margin kept by
the schedule and by the top flow's hold repair (HOLD_SLACK_MARGIN)
covers three terms, because repair runs before routing and the flow has
no hold repair after it:

* the gap between model and flat hold, bounded at 5 ps by the views test
  of section 10.4,
* the estimate-to-extracted trunk error at FF, which is the 15 ps SS
  budget scaled by the FF-to-SS trunk delay ratio of about 0.65, so
  10 ps,
* 5 ps of reserve.

The hold margin is therefore 20 ps at FF for both runs, the baseline's
and the tool's.

9.3 Trunk slew and wire calibration
-----------------------------------

Trunk slew is held under 90 ps at SS. A stage then spans about 135 um of
M5 or M6 with a BUFx12f driver, against about 275 um at Liberty's 320 ps
limit. At the longer stage the estimate's layer resistance errs by about
14 ps a stage, and the partitions' slew-dependent insertion by 5 to 6
ps, which together break the window budget.

The replay records on every trunk net a non-default rule with twice the
default spacing on the trunk layers, which the route step assigns after
global routing, because one capacitance per layer
cannot carry the coupling of a signal net routed beside the trunk. On
chip9's first tool run such coupling (up to 6.7 fF on one net) made
routed stages up to 23 ps slower than planned, and the east channels'
clk_div lag 41 ps longer than the west's.

Resistance and capacitance are calibrated against extraction on a routed
tool run by flow/top/fit_wire.py, which writes the figures into the
tool's configuration. Each trunk net's extracted capacitance is fitted
by least squares to its routed length per layer. Its extracted
resistance is fitted to its routed length per layer, its number of vias
between the two trunk layers and its number of pins, which gives
wire.LAYER.r, via.bend and via.pin at once. The pin figure holds each
pin's whole access stack, lower vias and stubs included.

The first fits, on mini, had no via or pin terms, so vias and pin stubs
were folded into the figures per um. With the platform's estimate, 32
of 38 stages of mini's first tool run came out 5% to 27% slower in the
plan than routed at SS. The table below lists those fits, the first on
that run and the second on mini's run with the spacing rule. The rule
left 0.41 fF of RMS capacitance residual over 28 nets, against 1.27 fF
without it.

===== ============ ============ ============ ============ ============ ============
Layer r estimate   r fitted     r fitted     c estimate   c fitted     c fitted
      (ohm/um)     no rule      rule         (fF/um)      no rule      rule
===== ============ ============ ============ ============ ============ ============
M5    19.3         22.1         22.4         0.172        0.082        0.077
M6    11.9         15.0         15.4         0.176        0.133        0.106
===== ============ ============ ============ ============ ============ ============

Figures per um alone plan long straight nets slow and short or bent
nets fast. The configuration now carries the fit with via and pin terms
on chip9's tool run at commit b32bd12 (run C of runs/chip9.md, section
9.2), routed in the release build folder (/var/cache/egeria-cts/release),
whose change list is byte for byte that of commit 85fd0cf. Its 46 trunk
nets are listed in the table below against the platform's estimate
($FLOW_HOME/platforms/asap7/setRC.tcl, which gives 11.8 ohm per V5 cut
and no pin figure) and a fit of the same nets per um alone.

========== ======== ============ ============ =============
Term       Unit     Platform     Fit per um   Fit with vias
========== ======== ============ ============ =============
M5 r       ohm/um   19.3         22.2         19.7
M6 r       ohm/um   11.9         14.7         12.2
via.bend   ohm      11.8         none         13.5
via.pin    ohm      none         none         44.3
M5 c       fF/um    0.172        0.086        0.086
M6 c       fF/um    0.176        0.105        0.105
R residual ohm RMS  none         112          47
========== ======== ============ ============ =============

For example, egeria_clk_ctrl_net4 is routed as 26.5 um of M5 and 87.6
um of M6 with 4 vias between them and 2 pins, and extracts at 1,723.8
ohm. The fit gives ``19.7 * 26.5 + 12.2 * 87.6 + 13.5 * 4 + 44.3 * 2 =
1,733.4`` ohm, and the earlier figures ``22.4 * 26.5 + 15.4 * 87.6 =
1,942.6`` ohm. Timed as corridor RC with each load's input capacitance
at SS, the Elmore delay of the run's 35 one-load nets differs from the
routed nets' by +0.52 ps on average (RMS 1.21 ps) with the earlier
figures and by +0.03 ps (RMS 0.78 ps) with the fit, egeria_clk_ctrl_net4
going from +2.9 to +0.9 ps. The planner puts a via at each planned
corner only, while the router placed 427 vias between M5 and M6 on these
nets against 113 planned corners, in pin stacks that reach M6 and in
jogs, so a net's modelled via resistance stays below its routed one.

The calibration test (tests/calibration) compares
the planned delay of every buffer-driven trunk stage in the report with
the same stage of the routed chip, timed with its extracted parasitics at
each corner alone, and fails when one differs by more than 5%.

10 Bars
=======

10.1 Measurement
----------------

Every bar is measured on the whole chip after detailed routing and
extraction, at SS and FF with a 5% early and late derate on cells and
nets, in both modes, by judge scripts that read only files on disk in a
fresh process. Flat timing reads the top netlist with every partition's
own netlist and parasitics (read_spef -path per instance), with one
corner loaded per session.

10.2 Bars
---------

The bars are listed in the table below. The baseline is the stock
clock_tree_synthesis at the top with the flow's own repair steps on, in
the same flow and settings as the tool's run otherwise.

============== ============================================================= ==========================================
Bar            Figure                                                        Limit
============== ============================================================= ==========================================
Balance        per clock, mode, corner and analysis: max minus min over      5% of the clock's period in that mode;
               sinks of (arrival at the pin + insertion from the model at    exceptions only for listed pins with a
               the arriving slew)                                            written proof
Lag            clk_div arrival minus clk_ctrl arrival at each channel's      inside the lag window of section 11
               pins, per mode and corner
Hold           inter-partition hold, and clk_ctrl to clk_div hold inside     no violation
               every channel, flat, both corners and modes
Setup          inter-partition setup WNS and TNS at SS, flat, both modes     no worse than the baseline's
Trunk          slew and capacitance on trunk nets; placement legality        no violation
Other checks   DRC and every other signoff check that runs on the top        no worse than the spread between the
                                                                             baseline and its unedited rerun
Area           chip standard-cell area, partitions included                  at most 3% above the baseline
============== ============================================================= ==========================================

Beside the balance bar the judge prints, for each instance, its flat
mean register arrival, and for each master its own earliest and latest
register latency. The register lag at each channel (pin lag plus the
clk_div insertion minus the clk_ctrl insertion) is printed beside the
lag bar. The top-level cell area is printed beside the area bar.

10.3 Floorplan condition
------------------------

The setup bar is judged on a floorplan where the baseline's
inter-partition setup WNS at SS lies between -5% and -10% of the
controller period, that is between -50 and -100 ps in the functional
mode. The figure is the judge's, from flat timing with the derate of
section 10.1, as for the bar itself. The flow's own report, which times
the partitions by their models without derate, is printed beside it.

10.4 View tests
---------------

Three tests in tests/views hold the views to the layout. Each times the
model and the flat partition (its netlist and SPEF) in fresh sta
sessions, one corner a session, with the partition's SDC read without
its port budgets. The tests are listed in the table below.

============== ====== ================================================ ============ =========
Test           Corner What is compared                                 Clock slews  Tolerance
============== ====== ================================================ ============ =========
insertion      SS, FF clock tree path tables against the mean          first and    1 ps
                      register latency of the routed partition         last point
hold           FF     hold slack at every input with a hold arc        30, 110 ps   5 ps
setup          SS     setup slack at every input with a setup arc and  45, 130 ps   5 ps
                      the slack of every clock-to-output arc
============== ====== ================================================ ============ =========

The hold and setup tests apply the derate of section 10.1 with
set_timing_derate in both sessions, as the top applies it, and put the
same clock pin slew on both. An input arrives at zero against its clock
with no driver, at each data slew of 0, 60 and 200 ps set by
set_input_transition in both sessions (0 ps is what write_timing_model
alone assumes and lies below the data slew index, so the model is
extrapolated there, while 60 and 200 ps lie between its points), and an
output has a zero output delay and no load of
its own, because OpenSTA drops the parasitics of a port's net once
set_load is put on the port. The slews lie inside what each trunk
delivered on chip9 (section 8.2) and between points of the clock slew
index, so the model is read between its points. Every check table must
be indexed by clock pin slew and data pin slew, or the test fails.

The worst gap between model and flat slack, over every clock and data
slew, on the views written with data slew tables (commit 74c5b05) is
listed in the table below, in ps. Every insertion table agreed within
1 ps, and all 18 view tests passed at each size. The views written
before, with check arcs over clock slew alone, failed every setup and
hold test at full size: setup read 23 ps optimistic at 60 ps of data
slew and 74 ps at 200 ps, and hold 18 and 52 ps pessimistic.

====== ============ ============ ============
Size   Master       Setup (SS)   Hold (FF)
====== ============ ============ ============
full   mc_channel   +0.58        +1.00
full   mc_ecc       +0.84        +1.26
full   mc_frontend  +0.99        +1.11
mini   mc_channel   +0.58        -0.71
mini   mc_ecc       +0.58        +0.96
mini   mc_frontend  +0.58        +1.05
====== ============ ============ ============

The tests check the view writing against the partition's own netlist
and parasitics in OpenSTA, not against sign-off.

..
   ==================================================================
   spec_bars.rst: partition views, budgets and bars
   ==================================================================

8 Partition views
=================

8.1 Files
---------

Every partition master is hardened once by the stock flow at SS and FF
and then frozen. Its views are listed in the table below. Each Liberty
model is written by write_timing_model in a session with exactly one
corner loaded, on the routed database with that corner's parasitics, and
from an SDC without set_driving_cell. With several corners loaded, the
fast model takes the slow clock-to-output, and a driving cell adds about
25 ps to every arc, and both hide hold misses at the top.

==================================== ==================================================
View                                 Use
==================================== ==================================================
MASTER.lef                           abstract, obstructing every signal layer
MASTER.gds                           layout for the merged chip
MASTER.v                             routed netlist, for flat timing
MASTER_CORNER.spef                   extracted parasitics per corner, for flat timing
MASTER_CORNER.lib                    timing model per corner with the groups of 8.2
MASTER_CORNER.insertion.json         mean, earliest and latest register latency per
                                     clock pin and slew, for the judge
==================================== ==================================================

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
its own skew stays small. The index covers 10 to 120 ps, which contains
every slew the trunk delivers.

9 Budgets
=========

9.1 Window
----------

The window at the functional controller period of 1000 ps is 50 ps. It
is spent as in the table below. The planning target is the first line,
0.4 of the window. In bypass mode the window is 62.5 ps and every share
scales with it.

====================================================================== ========
Item                                                                   Share
====================================================================== ========
Predicted spread after refinement, scheduled offsets included           20 ps
Estimate-to-extracted error of trunk delay (calibrated RC, slew < 90)    15 ps
Model error of partition insertion delay at the delivered slew            5 ps
Growth of the spread under the 5% late derate                             3 ps
Reserve                                                                   7 ps
====================================================================== ========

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

The replay gives every trunk net a non-default rule with twice the
default spacing on the trunk layers, because one capacitance per layer
cannot carry the coupling of a signal net routed beside the trunk. On
chip9's first tool run such coupling (up to 6.7 fF on one net) made
routed stages up to 23 ps slower than planned, and the east channels'
clk_div lag 41 ps longer than the west's.

Resistance and capacitance per layer are calibrated against extraction
on mini's routed trunk, by a least-squares fit of each trunk net's
extracted capacitance and resistance to its routed length per layer,
vias and pin stubs included (flow/top/fit_wire.py, which writes the
figures into the tool's configuration). With the platform's estimate,
32 of 38 stages of mini's first tool run came out 5% to 27% slower in
the plan than routed at SS. The fits are listed in the table below,
the first on that run and the second on mini's run with the spacing
rule, which the configuration now carries. The rule left 0.41 fF of RMS
capacitance residual over 28 nets, against 1.27 fF without it.

===== ============ ============ ============ ============ ============ ============
Layer r estimate   r fitted     r fitted     c estimate   c fitted     c fitted
      (ohm/um)     no rule      rule         (fF/um)      no rule      rule
===== ============ ============ ============ ============ ============ ============
M5    19.3         22.1         22.4         0.172        0.082        0.077
M6    11.9         15.0         15.4         0.176        0.133        0.106
===== ============ ============ ============ ============ ============ ============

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

Two tests hold the views to the layout. The model's insertion delay
equals the routed partition's mean register latency within 1 ps at two
slews of its index, at both corners. Model hold equals flat hold within
5 ps on every partition interface of the baseline.

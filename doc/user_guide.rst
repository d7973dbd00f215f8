..
   ==================================================================
   user_guide.rst: egeria-cts guide for the top-level owner
   ==================================================================

##########################################
egeria-cts user's guide
##########################################

1 Design
========

egeria-cts builds the top-level clock trunks of a partitioned ASAP7 chip.
It takes the place of the stock tree builder on the top-level clock nets
at the clock-tree step of an ORFS top flow, after the partitions are
hardened and the top is placed. For every clock it balances the
top-level arrival at each partition clock pin plus that partition's own
insertion delay, at the slow and the fast corner and in every mode at
once. The result is a change list of trunk buffers, trunk nets and
routing corridors, which the flow replays in its pre-tree hook, and a
report that gives a reason for every pin left outside the window.

The tool has two halves. An extractor in Tcl runs inside OpenROAD, reads
the placed top, the partition models and the constraints, and writes
the planning problem as one JSON file. A planner in Python reads that
file and writes the change list and the report. The planner then times
the planned trunk in OpenSTA on a scratch copy of the database and
plans again until the measured spread is inside the planning target.
The method is described in the egeria-cts specification, section 6.
The terms used below (sink, insertion, total, spread, window, offset,
trunk, root) are defined in the egeria-cts specification, section 1.1.

The tool knows no design by name. Every input is named in one
configuration file, and every clock, sink and root is found from the
database and the constraints. The programs it needs are listed in the
table below.

================== ============================================================
Need               Use
================== ============================================================
OpenROAD           on PATH as ``openroad``, for extraction, refinement and replay
Python 3.11        with NumPy, for the planner (``tomllib`` reads the
                   configuration)
tcllib             its ``sha256`` package, for the fingerprint
sha256sum          optional, digests the partition models faster than tcllib
FLOW_HOME          set when the configuration names kit files as
                   ``$FLOW_HOME/...``, and for ``flow/top/egeria_config.py``
================== ============================================================

2 Partition deliverables
========================

2.1 Views
---------

Every partition master is hardened once, at the slow and the fast
corner, and its views are frozen before the top is planned. The views
are listed in the table below, with the reader of each. A master of the
test chip writes them as ``MASTER.lef``, ``MASTER_CORNER.lib`` and so on
into ``build/views/SIZE/MASTER``.

================================ ============================= ==============================
View                             Contents                      Read by
================================ ============================= ==============================
abstract LEF                     outline, pins, obstruction    tool, top flow
                                 of every signal layer the
                                 top routes on
Liberty model per corner         timing model with the         tool, top flow, judge
                                 clock-tree-path groups
                                 (section 2.2)
SPEF per corner                  extracted parasitics of the   tool (timing.flat), judge
                                 routed partition              (flat timing)
netlist                          routed Verilog netlist        tool (timing.flat), judge
                                                               (flat timing)
SDC                              the constraints the models    view tests
                                 were written from
GDS                              layout                        top flow (merged chip)
insertion data per corner        mean, earliest and latest     tool (crossings only),
                                 register latency per clock    judge, view tests
                                 pin and slew, and the worst
                                 crossings between the
                                 master's clocks (JSON)
================================ ============================= ==============================

The tool itself reads the LEF, the Liberty models and, where the
configuration names it, the ``crossings`` list of the insertion data.
The other views serve flat timing and the bars, as given in the
egeria-cts specification, section 8.1. A crossing is the worst slack of
the paths inside the partition from one of its clocks to another (the
channel's clk_ctrl and clk_div), taken at a reference lag, and its
format is given in the egeria-cts specification, sections 4.5 and 8.4.

2.2 Models
----------

Each model must be written by ``write_timing_model`` in an OpenROAD
session that has exactly one corner's libraries loaded, on the routed
database with that corner's parasitics. With several corners loaded, the
fast model takes the slow clock-to-output, which hides hold misses at
the top. The SDC of that session must not carry ``set_driving_cell``,
because the driving cell would be counted into every arc of the model
(about 25 ps on ASAP7). The test chip's partition flow also sets the
source latency of the partition's own clocks to zero in that session,
so that the model holds only the partition's delays.

The tool then needs the following of every model:

* every clock input is marked ``clock : true``, and the slow and the
  fast model mark the same pins,
* every clock pin carries a ``min_clock_tree_path`` and a
  ``max_clock_tree_path`` group, each with a ``cell_rise`` table indexed
  by input transition alone, both groups on the same index,
* both groups hold the mean latency from the pin to the partition's
  registers and SRAM clock pins, measured on the routed partition, over
  an index that covers every slew the trunk delivers (10 to 120 ps on
  the test chip),
* an output that carries a generated clock (the front end's
  ``clk_div_o``) has a timing arc from exactly one clock pin, its master
  clock's,
* time units of ps, ns or us and capacitance units of fF or pF.

``write_timing_model`` writes the clock-tree-path groups at zero slew,
with the earliest and latest sink, and no arc to a generated-clock
output. The partition flow of the test chip rewrites both with
``flow/partition/clock_tree_path.py``. The mean is used in both groups
because the earliest and latest register of one master can lie over
100 ps apart (egeria-cts specification, section 8.2).

``write_timing_model`` also times its setup and hold arcs with the data
pins at zero slew, while the top drives a partition's inputs at 100 ps
and more over long nets. The first cells behind a pin slow down with
that slew, so a model written as it comes reads setup between
partitions too well (by 48 ps on one path of the test chip) and hold too
badly, both for the tool's schedule and for the flow's own repair. The
test chip's models carry setup and hold tables over clock pin slew by
data pin slew, with the margins timed at data slews of 10 to 320 ps
(egeria-cts bars, section 8.3). A partition owner should deliver models
of that kind.

3 Configuration
===============

3.1 File
--------

The configuration is a TOML file. Paths are relative to the file's own
folder, ``$NAME`` and ``${NAME}`` are replaced by environment variables
(an unset variable is an error), and ``~`` is the home folder. An
unknown table or key is an error, so a misspelt key never passes
unnoticed. For the test chip, ``flow/top/egeria_config.py`` writes the
configuration of one size from the placed database and the views, as
shown for mini below.

.. code-block:: sh

   python3 flow/top/egeria_config.py --size mini \
       --odb build/top/mini/chip9/base/results/asap7/mc_chip/base/3_place.odb \
       --views build/views/mini --out WORK/egeria.toml

That file holds the trunk buffers, the wire and via figures fitted on
chip9's routed trunk, the hold margin (20 ps), the crossing margin (15 ps), the
window target (0.80), the TNS schedule, the bars' derate, the platform's signal wire
values, the crossings files of every master whose insertion data carry
them, and the lag window of ``clk_div`` from the partition flow's
``LAG_WINDOW`` line. The flow's own copy is
``build/top/SIZE/ARR/plan/egeria.toml``.

3.2 Keys
--------

The keys are listed in the table below. Times are in ps, lengths in um,
capacitance in fF and resistance in ohm.

======================== ========== =============================================================
Key                      Default    Meaning and check
======================== ========== =============================================================
design.odb               required   placed top-level database without a trunk, which must exist
design.lefs              required   technology LEF first, then the standard-cell LEFs (the
                                    partition LEFs come from ``partition``)
design.sdc               required   one SDC per mode, as a table of mode name and path
design.def               none       accepted, but not read
corner.name              required   corner name, the key of every per-corner table
corner.role              required   ``slow`` or ``fast``, with exactly one corner of each
corner.libs              required   standard-cell Liberty files that hold the trunk buffers and
                                    the root drivers
partition.master         required   master name, given once for every master placed at the top,
                                    and every master named must have an instance
partition.lef            required   abstract LEF of the master
partition.lib            required   Liberty model per corner, a table of corner name and path
partition.spef           none       SPEF per corner, read when timing.flat is true and then
                                    required for every corner
partition.netlist        none       routed Verilog netlist, read when timing.flat is true and
                                    then required
partition.crossings      none       insertion data per corner (``MASTER_CORNER.insertion.json``)
                                    whose ``crossings`` list the planner keeps, given for every
                                    corner or for none
clock.name               required   a clock that reaches a partition clock pin
clock.lag_window         none       for a generated clock only, ``[min, max]`` of its lag behind
                                    its master clock at each sink instance, for every corner
trunk.buffers            required   buffer masters the planner may use, one input and one
                                    output each
trunk.max_slew           90         slew limit on every trunk pin at the slow corner, at least 1
trunk.layers             required   layer pairs ``[horizontal, vertical]`` the trunk may route on
trunk.prefix             egeria\_   name prefix of every trunk instance and net, a plain
                                    identifier
wire.LAYER               required   ``{ r, c }`` per um for every trunk layer, fitted against
                                    extraction
via.bend                 0          ohm of the via at every corner of a trunk wire between the
                                    two layers of its pair, at least 0
via.pin                  0          ohm of the access from every trunk driver and load pin to the
                                    pair's layers, at least 0
schedule.hold_margin     required   hold margin at the fast corner that the schedule keeps
schedule.crossing_margin hold       hold slack at the fast corner kept on the crossings inside a
                         margin     partition
schedule.enable          true       false plans zero offsets
schedule.objective       wns        ``wns`` raises the worst setup slack between partitions,
                                    ``tns`` their endpoint TNS with the worst slack free
schedule.timing          model      ``model`` plans the offsets through the partitions' models,
                                    ``flat`` on the flat boundary timing, with the port paths as
                                    constraints (needs timing.flat true)
window.fraction          0.05       window as a fraction of the clock's period, above 0 and
                                    below 1
window.target            0.4        planning target as a fraction of the window, above 0 and at
                                    most 1
refine.iterations        4          bound of the refinement loop, where 0 skips refinement
timing.derate            0.0        early and late derate of cells and nets, at least 0 and
                                    below 0.2
timing.signal_wire       none       ``{ r, c }`` per um of signal nets in the tool's timing, both
                                    above 0 (without it signal nets take the trunk's vertical
                                    layer)
timing.flat              false      true times the final list's boundary paths flat in OpenSTA
                                    and writes ``boundary.json``. Every corner's libs must then
                                    hold the Liberty of the partitions' macros (fakeram7).
timing.repair            none       a mode of design.sdc whose setup repair after the tree the
                                    flat timing previews on a scratch copy (needs timing.flat true)
======================== ========== =============================================================

Six keys need care. ``schedule.hold_margin`` must equal the flow's
``HOLD_SLACK_MARGIN``, because the schedule and the flow's hold repair
share one margin (20 ps on the test chip, derived in the egeria-cts
specification, section 9.2). ``schedule.crossing_margin`` is that margin
less the gap between model and flat hold (5 ps), because the crossings
are timed flat on the partition. ``window.target`` is the share of the
window that the planned spread may take, 0.80 on the test chip, which
leaves room for the growth from plan to routed chip that the runs have
measured (egeria-cts specification, section 9.1). ``timing.repair``
should name the mode that the flow repairs after the clock-tree step,
so that a long top-level path that the repair will mend does not steer
the schedule. ``timing.derate`` must
be the derate that the chip is signed off with, because the lag window
is aimed at under it. ``wire`` and ``via`` hold figures fitted together
on a routed trunk with the double spacing rule of section 4.3, so a new
platform or layer pair needs a new fit (egeria-cts specification,
section 9.3).

The lag window is given at each partition's pins, as the generated
clock's arrival minus its master's arrival on the same instance. Each
instance starts from the lag range ``[min / (1 - d), max / (1 + d)]``
with ``d`` the derate. The crossings inside its partition then narrow
that range, so that every hold crossing keeps schedule.crossing_margin
at the fast corner and every setup crossing a slack of at least zero at
the slow corner, with the top's derate, uncertainty and common-path
credit applied (egeria-cts specification, section 6.1.1). The planner
aims at the middle of the range that all instances share.

When no lag meets every crossing, the planner gives up the setup
crossings of that clock and plans from the window and the hold
crossings, because a hold miss inside a frozen partition cannot be
repaired at the top while a short setup crossing only lowers the
channel's speed. When the hold crossings still leave no lag, every
crossing is given up and the lag is aimed as low as the trunk reaches.
Either way the plan is written, the report names the clock under
``held`` and has the status ``outside``, and the command exits with 0
(sections 5.3 and 6), or with 3 when the refinement loop also reached
its bound. Only a window that no trunk can reach stops ``check``,
``build`` and ``plan`` with an error (section 9). Note that ``check``
passes a clock whose crossings were given up without saying so, and the
report of ``build`` must be read to find it.

4 Place in the top flow
=======================

4.1 Order
---------

The tool plans on the baseline's placed database and replays into a
run of its own that starts from the same database. The steps of the
test chip's tool run are listed in the table below, in order.

==== ======================================= ====================================================
Step Action                                  Where
==== ======================================= ====================================================
1    place the top (baseline)                ``make top-place``, writes ``3_place.odb``
2    write the configuration                 ``flow/top/egeria_config.py``
3    ``egeria-cts build``                    ``make top-plan``, into ``build/top/SIZE/ARR/plan/out``
4    copy ``3_place.odb`` into the tool run  ``make top-tool CHANGES=FILE``
5    replay the change list                  ``PRE_CTS_TCL`` hook, ``flow/top/tool_cts.tcl``
6    stock tree on clock nets off the trunk  ``clock_tree_synthesis`` as wrapped by the hook
7    repair                                  ``POST_CTS_TCL``, ``flow/top/post_cts.tcl``
8    global routing, then trunk corridors    ``POST_GLOBAL_ROUTE_TCL``, ``flow/top/tool_guides.tcl``
9    detailed routing, extraction, reports   stock ORFS stages
10   trunk check on the routed chip          ``make top-trunk-check RUN=tool``
==== ======================================= ====================================================

``make top-egeria ARR=chip9 SIZE=mini`` runs steps 2 to 9, after step 1
when the placement is out of date. Steps 2 and 3 are redone when the
placed database, the constraints, the views or the tool change.

4.2 Hooks
---------

The settings that the top's ``config.mk`` adds for ``RUN=tool`` are
listed in the table below.

=========================== ===================================== ================================
Variable                    Value                                 Purpose
=========================== ===================================== ================================
``PRE_CTS_TCL``             ``flow/top/tool_cts.tcl``             sources the replay library and
                                                                  the change list, and wraps
                                                                  ``clock_tree_synthesis``
``POST_GLOBAL_ROUTE_TCL``   ``flow/top/tool_guides.tcl``          replaces each trunk net's
                                                                  guides by its corridor
``TOP_REPLAY_TCL``          ``egeria_cts/tcl/replay.tcl``         the replay library
``TOP_CHANGES``             the change list (``CHANGES``)         the list to replay
=========================== ===================================== ================================

Every run of the top, the baseline's included, sets
``HOLD_SLACK_MARGIN = 20``, equal to schedule.hold_margin.

The replay reads ``config.json`` beside the change list, so the list
must stay in the folder that ``build`` wrote (section 7.1). The
pre-tree hook runs after ORFS has loaded ``3_place.odb`` and before the
clock step. When it has replayed the list, it sets the clock wire
estimate to the trunk's vertical layer from ``config.json``, because the
platform estimates clock nets at 51 ohm/um, about 2.6 times that layer,
and the flow's repair after the tree would otherwise time the far sinks
about 60 ps late. It then collects every clock net
at a partition clock pin that is not a net of the list and calls the
stock builder with ``-clk_nets`` on those nets only, or skips it when
there are none. It then sets propagated clocks on every clock.
The corridor hook runs after ORFS has written ``route.guide`` and before
``5_1_grt.odb`` is saved, which the detailed router reads.

4.3 Trunk nets
--------------

The replay gives every trunk buffer FIRM placement and dont_touch,
gives every net of the list dont_touch, the net driven by a chip pin
included, and records on those nets a non-default rule (``egeria_trunk``)
with twice the default spacing on the trunk layers, which the route
step assigns after global routing. The following must
therefore not run on trunk nets:

* the stock ``clock_tree_synthesis``, including its
  ``-repair_clock_nets`` buffering, which the hook keeps off every net
  of the list,
* any command that clears dont_touch, removes buffers or re-places
  cells after the replay, such as ``remove_buffers`` or a second global
  placement,
* a hand edit or a repair that resizes or rebuffers a trunk net,
* the global router's own guides for a trunk net, which the corridor
  hook replaces, so the corridor hook must run whenever global routing
  is redone.

Repair, detailed placement and routing of every other net run as in the
baseline.

5 Commands
==========

5.1 Use
-------

The tool is started as ``bin/egeria-cts COMMAND``. The commands are
listed in the table below.

========= ======================================= =============================================
Command   Arguments and options                   Action
========= ======================================= =============================================
check     CONFIG                                  reads and checks the configuration, runs the
                                                  extractor and a first plan in memory, and
                                                  prints a summary without writing a file
build     CONFIG [--out DIR] [--no-refine]        extracts, plans, refines against OpenSTA and
                                                  writes the files of section 5.2
plan      PROBLEM [--out DIR]                     plans from a problem file that ``build`` wrote,
          [--previous CHANGES]                    without OpenROAD and without refinement, or
                                                  edits a previous list's trunk as ``eco`` does
eco       CONFIG --previous CHANGES [--out DIR]   edits the trunk of a previous full list for new
          [--no-refine]                           partition views, and writes the merged full
                                                  list and a delta list (section 8)
========= ======================================= =============================================

``--out`` defaults to ``egeria-out`` beside the configuration (beside
the problem file for ``plan``). ``--no-refine`` plans without the
OpenSTA loop, as ``refine.iterations = 0`` does. ``-h`` after a command
prints its options. The extractor and the refinement timer run one
OpenROAD session per mode and corner, at most ``EGERIA_JOBS`` at a time
(2 when unset). Each command works in a temporary folder and moves its
files into the output folder only when all are written, so a failed
command leaves the output folder as it was.

5.2 Files
---------

The files written into the output folder are listed in the table below.

================= ============================================== =======================
File              Contents                                       Written by
================= ============================================== =======================
config.json       the configuration as read, with paths          build, eco
                  resolved, against which the replay checks
                  the fingerprint
problem.json      the extracted problem (egeria-cts              build, eco
                  specification, section 4)
changes.tcl       the full change list                           build, plan, eco
changes_delta.tcl the delta list against ``--previous``          eco
report.json       the report, for scripts                        build, plan, eco
report.txt        the same report laid out for a reader          build, plan, eco
trunk.spef        the trunk nets' RC from their corridors, as    build, eco, when
                  the last refinement timed them                 refinement ran
trunk_timing.json the last refinement's sink arrivals, net       build, eco, when
                  slews and stage delays per mode and corner     refinement ran
boundary.json     flat WNS, TNS and worst endpoints of the       build, eco, when
                  paths across partition boundaries              timing.flat is true
================= ============================================== =======================

``plan`` writes no ``config.json``. A list that ``plan`` wrote is
replayed with ``EGERIA_CONFIG`` or ``egeria::config_path`` naming the
``config.json`` of the ``build`` that wrote the problem.

5.3 Exit status
---------------

The exit status of every command is given in the table below.

====== ===================================================================================
Status Meaning
====== ===================================================================================
0      the list was written, or for ``check`` every input passed (some sinks, lags or
       crossings may still lie outside their limits, which the report states)
1      internal error, with a Python trace followed by
       ``egeria-cts: internal error, see the trace above``
2      bad or unsupported input or a bad command line, with one line starting
       ``egeria-cts: error:`` that names the input and the rule, and no file written
3      the refinement loop reached its bound, with the list and the report written and
       the report's status ``bound``
130    interrupted
====== ===================================================================================

A plan whose setup crossings or all crossings were given up exits with
0 and the report status ``outside``, unless the loop also reached its
bound. The flow's ``make top-plan`` accepts 0 and 3, so a bound run
still goes on to the tool run. Read the report before trusting a list
of either status.

5.4 Example on mini
-------------------

Mini's placed top is left by ``make top-place SIZE=mini`` and its views
by the partition flow (``make parts``). The commands below are run from
the repository's root. They write the configuration, check it and build
a plan in a folder of the user's own, away from the flow's ``plan``
folder.

.. code-block:: sh

   export FLOW_HOME=/path/to/OpenROAD-flow-scripts/flow
   WORK=/path/to/own/folder
   python3 flow/top/egeria_config.py --size mini \
       --odb build/top/mini/chip9/base/results/asap7/mc_chip/base/3_place.odb \
       --views build/views/mini --out $WORK/egeria.toml
   bin/egeria-cts check $WORK/egeria.toml
   bin/egeria-cts build $WORK/egeria.toml --out $WORK/out

The configuration names the constraints of the working tree
(``flow/top/func.sdc`` and ``flow/top/bypass.sdc``) by absolute path,
so an edit to them changes the next plan.

``check`` prints the corners, the modes, each clock with its sinks,
root, kind and periods, the buffers, and the counts of free row
intervals, instances and inter-partition paths, then ``egeria-cts:
check passed``. On mini it finds ``clk_ctrl`` with 9 sinks at
``u_clkmux/Y``, ``clk_div`` with 4 sinks at ``u_fe/clk_div_o``
(generated from ``clk_ctrl``) and ``clk_host`` with 1 sink at the port
``clk_host_i``. A sink that no channel reaches is listed on a
``warning`` line. On two cores ``check`` takes about 20 s and ``build``
under a minute on mini.

6 Report
========

6.1 Groups
----------

``report.txt`` lays out the groups of ``report.json`` (format
``egeria-report/1``) under ruled titles. The first line gives the
status, which is one of the values in the table below.

========= =========================================================================
Status    Meaning
========= =========================================================================
ok        every sink lies inside its window in every mode, corner and analysis,
          every lag inside its lag window and every crossing is met
outside   at least one sink, lag or crossing is not, and a sink's row in the sinks
          group gives its reason
bound     the refinement loop ended with the measured spread over the planning
          target or the trunk slew over trunk.max_slew (exit status 3)
========= =========================================================================

A status of ``ok`` says nothing about a clock over its planning target,
which must be read from the clocks group. The groups are listed in the
table below, in the order of ``report.txt``.

============ ==============================================================================
Group        What to read
============ ==============================================================================
Clocks       per clock, mode, corner and analysis: the window (fraction times period),
             the planning target (target times window) and the planned spread, marked
             ``ok`` or ``OVER`` against the target
Sinks        per sink: insertion, offset and delivered slew per corner, the late total
             per mode and corner, and the reason of a sink outside the window
             (``report.json`` also holds the arrivals and the early totals)
Lag          per generated clock, instance, mode, corner and analysis: the lag, its
             window and ``ok`` or ``OUTSIDE`` (``report.json`` also holds each
             instance's range of lag without derate)
Crossings    per generated clock, instance, mode and crossing kept (hold at the fast
             corner, setup at the slow one): the slack at the top after refinement,
             the slack required and ``ok`` or ``SHORT``, followed by a line for each
             clock under ``held`` that says which crossings were given up and why
Schedule     whether offsets were kept, how many, the worst setup slack before and after,
             and per mode the setup WNS and TNS and the worst hold before and after
Trunk        buffers by master, area, nets, wire per layer and the worst slew per corner
             against trunk.max_slew (``report.json`` also holds the planned delay of
             every buffer-driven stage per corner)
Refinement   per iteration, the spread per clock, mode and corner as OpenSTA measured it
             on the RC of the trunk's planned corridors, and how the loop ended
Boundary     with timing.flat true, per mode, corner and check (setup and hold at both
paths, flat  corners): WNS, TNS, endpoints and failing endpoints of the paths between
             partitions, from chip ports, to chip ports and between two clocks inside one
             partition, timed flat on the final list before the flow's repairs, with the
             session times
============ ==============================================================================

The clocks group holds the planner's prediction and the refinement
group OpenSTA's measurement, so the two differ by a few ps. The
boundary group reads the paths before the top flow's repair and with
top-level wires estimated from placement, so it shows paths that the
repair will fix (on chip9, u_ch2 to u_fe at -118.7 ps, -54.6 ps once
routed) and misses what routing takes away (12 to 14 ps on the paths
from u_fe). Hold from the chip's inputs reads several hundred ps short
there, because the DRAM inputs' hold buffers come with the flow's
repair. After
refinement the lag group holds the measured lag, while ``plan``, which
does not refine, reports the planned lag. A negative offset means a sink
is clocked early on purpose to gain setup slack at the other end of its
worst path. With the ``wns`` objective the schedule keeps offsets only
when they raise the worst setup slack, lower setup WNS or TNS in no
mode, and keep the worst hold above schedule.hold_margin (or where it
was without offsets). With ``tns`` it keeps them when the endpoint TNS
rises in some mode and drops in none, with the same hold rule, and the
worst slack may drop. Choose ``tns`` when the worst path is a single
long top-level net that the flow's repair after the clock-tree step can
buffer, and many endpoints fail behind partition logic. Its note says
why offsets were rejected when they were.

With ``schedule.timing = "flat"`` the tool first refines a zero-offset
trunk, times its boundary paths flat, plans the offsets on those figures,
refines again with the offsets and times the result flat once more. The
offsets are kept only when the flat timing gains setup between
partitions, no endpoint's hold, port setup or crossing drops below its
floor, and the status is no worse; otherwise the offsets are tried once
at half their size, and then zero offsets are kept. The schedule group
then shows the flat figures before and after, and lists the paths left
out because the sessions timed them at one corner only (the reset ports,
whose hold is a false path, on the test chip). A build takes up to two
more refinement runs and two more flat timings than with ``model``.

On mini the report of commit befb8b3 gives the figures in the table
below, with status ``ok``.

====================================== ============ ============
Figure                                 SS           FF
====================================== ============ ============
clk_ctrl spread, func, late, planned   5.7 ps       8.9 ps
clk_ctrl spread, func, measured        6.0 ps       6.1 ps
clk_div lag, u_ch0 to u_ch3, late      276 to 279   136 to 139
clk_div lag window                     190 to 350   90 to 190
worst trunk slew, planned              75.9 ps      36.5 ps
====================================== ============ ============

The trunk has 26 buffers and 29 nets. The schedule (objective ``tns``)
kept no offset, since no inter-partition endpoint fails on mini, and
its note reads ``rejected, no gain in endpoint TNS; zero offsets
kept``.

6.2 Reasons
-----------

For every clock, mode, corner and analysis the report places a window
of full width (window.fraction times the period) over the sinks' totals
so that it holds as many as it can. A sink outside that window in any row gets one of the
reasons in the table below.

====================== ======================================= ======================================
Reason                 Given when                              What to do
====================== ======================================= ======================================
BLOCKED_CHANNEL        no channel route reaches the sink from  open the channel, move the
                       the root on its clock's layer pair, or  blockage or add a layer pair
                       the sink misses only by being early
DONT_TOUCH             the only routes cross the region of a   remove dont_touch from the net or
                       dont-touch net                          route it elsewhere
INSERTION_OUT_OF_REACH the sink misses only by being late, or  re-harden the partition with a
                       its insertion keeps it from the common  shorter insertion, or accept the
                       target                                  pin
CORNER_RATIO           the sink misses at one corner only, or  compare the partition's insertion
                       early at one and late at the other      at SS and FF with its neighbours',
                                                               or accept the pin
NO_SITE                a branch on its path has no free site   free row sites in the channel
                       where it needs a buffer
====================== ======================================= ======================================

Note that BLOCKED_CHANNEL is also the reason of a sink that is early at
both corners without a blocked route. The warning lines of ``check``
name the sinks that no route reaches.

7 Replay
========

7.1 Replaying a list
--------------------

A change list is a Tcl file that is sourced in OpenROAD after
``egeria_cts/tcl/replay.tcl``, on the database it was planned on. Its
commands only record, and its last command, ``egeria::commit``, checks
the whole list and then applies it, so a rejected list leaves the
database untouched. Outside the flow a list is replayed as below.

.. code-block:: tcl

   read_db 3_place.odb
   source egeria_cts/tcl/replay.tcl
   source out/changes.tcl
   write_db with_trunk.odb

The commit reads the configuration from ``egeria::config_path`` when it
is set, then from ``EGERIA_CONFIG``, then from ``config.json`` beside
the list. It prints ``egeria-cts: applied full list: 32 buffers, 35
nets, 0 removed`` on success. On a rejection it prints one line for
each further problem, starting ``egeria-cts: also:``, then
``egeria-cts: error: commit rejected the list:`` with the first problem,
and raises a Tcl error, which stops the ORFS stage.

7.2 Fingerprint
---------------

The list carries SHA-256 digests of what it was planned on, and the
commit recomputes them on the database. Any difference refuses the list.
The digests are listed in the table below.

============ ==================================================== ==============================
Key          Digest of                                            Refused after
============ ==================================================== ==============================
instances    every partition instance and macro: name, master,    a partition moved, flipped or
             location, orientation                                swapped
pins         the shapes of every partition clock pin after        a new abstract with moved
             orientation                                          clock pins
models       every partition Liberty file of the configuration,   any change to a model, even a
             by content                                           comment
sites        rows, placement blockages, and every placed cell     a new placement, or a run of
             that is not a trunk cell                             repair or the stock tree
constraints  every mode's SDC and every crossings file of the     any change to a constraint or
             configuration, by content                            to a partition's crossings
============ ==================================================== ==============================

The commit also refuses a full list on a database that already holds a
trunk net or instance, a delta list whose expected trunk is missing,
moved or joined by another trunk instance, a buffer that is not among
trunk.buffers, off the site grid, outside a row, or over a placed cell,
a partition halo or a placement blockage, and a net that would edit a
dont-touch net or leave a load without a driver. The fingerprint does
not cover the standard-cell libraries and LEFs, or the trunk, wire,
window and schedule settings, so a list planned under other settings is
accepted. Replan after any of those changes.

7.3 Trunk check
---------------

After routing, ``egeria_cts/tcl/trunk_check.tcl`` compares the routed
trunk with the list. It reads ``EGERIA_CHANGES`` (the list),
``EGERIA_CONFIG`` (its ``config.json``) and ``EGERIA_ODB`` (the routed
database), and in the flow runs as ``make top-trunk-check ARR=chip9
SIZE=mini RUN=tool``. An instance fails when it is missing, extra,
moved, of another master or orientation, or no longer FIRM or LOCKED. A
net fails when its terminals differ, when it is unrouted, when its
routed length differs from the corridor by more than 10% or 1 um per
pin, whichever is larger, or when more than 10% of it or 2 um per pin
lies off its layer pair. The check exits 1 on any mismatch and prints
``egeria-cts: trunk check: trunk matches the change list`` otherwise.

8 ECO after a re-hardened partition
===================================

A partition that is hardened again late (a netlist drop) brings new
views, while the other partitions' arrivals were signed off on the
previous trunk. ``eco`` keeps that trunk and changes only what the new
views require. It rebuilds each clock's tree from the previous full
list, times it with the new views, and edits a clock only when its
planned spread passes its eco target, a lag leaves its window or a
crossing falls short. The eco target (``window.eco_target``, by default
the planning target) may be set a little above the planning target, so
that a small excess is taken by an edit rather than by a new tree. An edit first touches only the edges that lead to
the changed partition's instances, then lets the common target move
later, and only then plans the clock again from scratch. The report's
``Eco against the previous list`` section gives the level each clock
reached, why the lower levels failed, the buffers kept, resized, moved,
added and removed, and every sink's totals before, with the new views on
the old trunk, after the eco and in a plan from scratch.

8.1 What a block owner sends
----------------------------

A drop is delivered as the views of section 2, at the paths the
configuration names, and is accepted only when the abstract keeps its
outline, obstructions and clock pins. The items are listed in the table
below.

========================= ==================================================================
Item                      Condition for an eco
========================= ==================================================================
LEF abstract              same outline and obstructions, clock pins at the same place within
                          0.01 um; signal pins may move
Liberty per corner        new clock-pin latency tables, one corner per file, each written in
                          a session with that corner alone
SPEF and netlist          as for a first delivery
crossings per corner      the new figures of the crossings inside the partition
========================= ==================================================================

A moved clock pin or a changed outline stops ``eco`` with an error that
says a full build is needed, and nothing is written.

8.2 Procedure
-------------

The procedure is as follows:

1. Deliver the new views at the paths the configuration names.
2. Place the top again (``make top-place``), or keep the signed-off
   placement when only the models changed.
3. Run ``bin/egeria-cts eco CONFIG --previous OLD/changes.tcl --out
   NEW``, with CONFIG naming the placed database, which must not hold a
   trunk. OLD is the output folder of the previous ``build`` or ``eco``.
   A list written before version 2 carries no planned lines, and they
   are then read from ``OLD/report.json``.
4. Read ``NEW/report.txt`` as in section 6, and its eco section.
5. Replay ``NEW/changes.tcl``, the merged full list, in a fresh tool run
   (``make top-tool CHANGES=NEW/changes.tcl``), or replay
   ``NEW/changes_delta.tcl`` on a database that holds the previous
   trunk.

The delta names every previous buffer in ``expect_trunk``, removes and
gives again each buffer that it moves or resizes, removes the ones it
drops, adds the new ones, and restates only the nets that changed or
touch a changed buffer. ``commit`` does not compare the delta's sites
digest, because the database that holds the previous trunk has been
repaired and legalized since the eco read its own. The flow's
``make chip-variant SIZE=full VARIANT=ecc2`` runs the whole procedure
for the test chip's ECC drop, with ``PREVIOUS`` naming the list planned
on the original views.

8.3 Eleven instances
--------------------

The eleven-instance arrangement (``ARR=chip11``) places a fifth channel
and ECC pair mirrored on the side of the front end away from the clock
root, and uses the front end with a fifth channel port (``VARIANT=nch5``
of the partition flow). Nothing in the configuration names an instance,
so the tool is run on it as on chip9. ``make chip11 SIZE=full`` runs
the baseline, its rerun and the tool's run and judges all three; the
steps of the tool's run alone are:

.. code-block:: sh

   make part-variant SIZE=full VARIANT=nch5
   make top-place ARR=chip11 SIZE=full
   make top-egeria ARR=chip11 SIZE=full

The mirrored pair's clock pins move with the mirror, and the extractor
reads them after orientation, so the copies of one master at different
distances from the root are balanced by their own branches.

9 Errors
========

Every input error ends the command with status 2 and one line that
starts with ``egeria-cts: error:``. The errors met most often are listed
in the table below.

================================================================= ==========================================
Message (shortened)                                               Cause
================================================================= ==========================================
``FILE: KEY is an unknown key``                                   misspelt or unsupported key (section 3.2)
``FILE: KEY: file PATH does not exist``                           a named input is missing
``... uses $NAME, which is not set in the environment``           ``FLOW_HOME`` or another variable unset
``extractor: openroad is not on PATH``                            OpenROAD not installed or not on PATH
``model PATH has no max_clock_tree_path group on clock pin ...``  model written without the groups of
                                                                  section 2.2
``no partition model marks a clock pin``                          models lack ``clock : true``
``instance ... is placed R90; partitions ... (R0, MX, MY)``       a partition is rotated
``net ... is dont_touch, but the trunk must edit it``             dont_touch on a clock net to a sink
``clock ... reaches partition pins from two roots``               buffers already on the clock net, or the
                                                                  database holds a trunk
``configured clock ... does not reach a partition clock pin``     ``clock.name`` names no clock of a sink
``clock.NAME has a lag_window, but ... is not a generated ...``   lag window on a source clock
``crossings file ... holds no crossings list``                    ``partition.crossings`` names insertion
                                                                  data written without crossings
``clock ... lag window [...] at ... cannot be met``               the smallest reachable lag lies above the
                                                                  window's derated upper end
``previous change list ... is not a full list``                   ``--previous`` names a delta list
================================================================= ==========================================

The lag window message gives the smallest reachable lag and the
instance that sets it. On mini with a window of 100 to 150 ps at SS it
reads ``smallest reachable lag 261.8 ps at u_ch3, above 142.9 ps under
derate 0.05``. A failed OpenROAD session passes on its own error line,
or the last line of its log.

10 Limits
=========

The tool does not do the following:

* build clock trees inside partitions, or any tree below a partition
  clock pin,
* time a partition by anything but its models when schedule.timing is
  ``model``, which the flat timing of the bars can contradict,
* repair a crossing inside a partition that no lag in the window
  meets, which it reports under ``held`` instead,
* handle more than two corners, a partition placed other than R0, MX or
  MY, or a clock pin reached by two clocks in one mode,
* plan on falling edges (the buffers' falling tables are extracted but
  not used),
* reuse the previous topology in ``eco``, which replans from scratch,
* check standard-cell or setting changes at replay (section 7.2),
* read ``design.def``, which is accepted but ignored,
* see the flow's repair after the clock-tree step, so the flat schedule
  plans on paths that the repair will still buffer (section 6.5.1 of the
  egeria-cts specification), or schedule a port timed on a generated
  clock,
* accept a trunk.prefix other than ``egeria_`` in the test chip's flow,
  whose timing and image reports pick out trunk cells by that prefix.

The current misses on the test chip, such as the setup bar and the
calibration test, are listed with their causes in the egeria-cts
README.

..
   ==================================================================
   spec.rst: egeria-cts and its test chip, specification
   ==================================================================

##########################################
egeria-cts specification
##########################################

1 Design
========

egeria-cts builds the top-level clock trunks of a partitioned ASAP7 chip.
It runs at the clock-tree step of the top-level flow, after the
partitions are placed and hardened, and it replaces the stock tree
builder on the top-level clock nets. For every clock it balances the
top-level arrival at each partition clock pin plus that instance's own
insertion delay, at the slow (SS) and the fast (FF) corner and in every
mode at once. It writes a replayable Tcl change list of trunk buffers and
routing guides, and a report that gives a reason for every pin it left
outside the window.

The tool has two halves. A Tcl extractor runs inside OpenROAD, reads the
top-level database and every view, and writes the planning problem as
one JSON file. A planner written in Python (standard library and NumPy)
reads that file and writes the change list and the report. The planner
never opens a database, so it is tested without OpenROAD. The change list
is replayed inside OpenROAD by a small Tcl library that checks the
database against the list's fingerprint before it edits anything.

The tool knows no design by name. Every input is named in a
configuration file, and every clock, sink and instance comes from the
database and the constraints.

1.1 Terms
---------

The terms below are used throughout.

============== ==========================================================
Term           Meaning
============== ==========================================================
sink           a clock pin of a partition instance at the top level
insertion      the partition's own clock latency from that pin, taken as
               the mean latency of its registers and SRAM clock pins at
               the given corner and input slew, as its model carries it
total          top-level arrival at the sink plus its insertion
spread         largest minus smallest total of one clock, mode, corner
               and analysis (late or early)
window         5% of the clock's period in that mode
offset         a scheduled difference in total, chosen to gain setup
trunk          the buffers and nets that the tool adds between a clock's
               root pin and its sinks
root           the top-level pin that drives a clock into the trunk: the
               clock mux output, the pin of a generated clock, or a port
============== ==========================================================

2 Commands
==========

The tool is called as ``egeria-cts COMMAND``. Every command reads a
configuration file (section 3) except ``plan``, which reads a problem
file (section 4). A command that meets bad or unsupported input prints
one line that starts with ``egeria-cts: error:`` and names the input and
the rule, exits with status 2 and writes no file.

The commands are listed in the table below.

=========== ================================== =====================================================
Command     Arguments                          Action
=========== ================================== =====================================================
check       CONFIG                             extracts and validates every input and plans in memory
                                               without refinement, so that it stops on the errors of
                                               section 6.1, then prints a summary and writes nothing.
                                               The summary has a ``held`` line for every clock whose
                                               crossings were given up (section 6.1.1)
build       CONFIG [--out DIR] [--no-refine]   extracts, plans and refines (section 6.6), and writes
                                               the problem, the change list and the report to DIR
plan        PROBLEM [--out DIR]                plans from a problem file written by ``build``, without
            [--previous CHANGES]               OpenROAD and without refinement; with ``--previous`` it
                                               edits that list's trunk as ``eco`` does, with the
                                               planning target as its eco target, since a problem
                                               file carries no window.eco_target
eco         CONFIG --previous CHANGES          edits the trunk of a previous full list after a
            [--out DIR] [--no-refine]          partition's views change (section 6.8), and writes the
                                               merged full list and a delta list (section 5.3)
=========== ================================== =====================================================

``--no-refine`` skips the refinement loop, as refine.iterations = 0 does.
A command writes its files into a temporary folder and moves them into
the output folder only when all of them are written.

The exit statuses are listed in the table below.

====== ===========================================================================
Status Meaning
====== ===========================================================================
0      the change list was written, or ``check`` passed
1      internal error, reported by a Python trace and the line ``egeria-cts:
       internal error, see the trace above``
2      bad or unsupported input, or a bad command line
3      the refinement loop reached its bound (section 6.7), and the list and the
       report were written
130    the command was interrupted
====== ===========================================================================

A status of 0 does not mean that every sink, lag and crossing is inside
its limits. The report says which are not, and why (section 7). A plan
whose setup crossings were given up (section 6.1.1) is not an error. It
exits with 0 and the report status ``outside``, unless the refinement
loop also reached its bound.

The files listed in the table below are written into the output folder
(default ``egeria-out`` beside the configuration, or beside the problem
file for ``plan``).

================= ============================================ =================
File              Contents                                     Written by
================= ============================================ =================
config.json       the configuration as read, which the replay  build, eco
                  checks the fingerprint against
problem.json      the extracted problem (section 4)            build, eco
changes.tcl       the full change list (section 5)             build, plan, eco
changes_delta.tcl the delta list (section 5.3)                 eco
report.json       the report (section 7), read by scripts      build, plan, eco
report.txt        the same report laid out for a reader        build, plan, eco
trunk.spef        the trunk nets' RC of the last refinement    build, eco, when
                  (section 6.6)                                refinement ran
trunk_timing.json the last refinement's timing of the trunk    build, eco, when
                  (sinks, nets and stages, per mode and        refinement ran
                  corner)
boundary.json     flat timing of the boundary paths of the     build, eco, when
                  final list (section 6.6.1)                   timing.flat is true
================= ============================================ =================

3 Configuration
===============

The configuration is a TOML file. Paths are relative to the file's own
folder. ``$NAME`` and ``${NAME}`` expand an environment variable, which
must be set, and a leading ``~`` expands to the home folder. An unknown
table or key is an error. An example follows.

.. code-block:: toml

   [design]
   odb      = "../build/top/full/chip9/tool/3_place.odb"
   lefs     = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
               "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
   sdc      = { func = "../flow/top/func.sdc", bypass = "../flow/top/bypass.sdc" }

   [[corner]]
   name     = "ss"
   role     = "slow"
   libs     = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"]

   [[corner]]
   name     = "ff"
   role     = "fast"
   libs     = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"]

   [[partition]]
   master   = "mc_channel"
   lef      = "../build/views/full/mc_channel/mc_channel.lef"
   lib      = { ss = "../build/views/full/mc_channel/mc_channel_slow.lib",
                ff = "../build/views/full/mc_channel/mc_channel_fast.lib" }
   crossings = { ss = "../build/views/full/mc_channel/mc_channel_slow.insertion.json",
                 ff = "../build/views/full/mc_channel/mc_channel_fast.insertion.json" }

   [[clock]]
   name       = "clk_div"
   lag_window = { ss = [340, 500], ff = [180, 280] }

   [trunk]
   buffers    = ["BUFx12f_ASAP7_75t_R", "BUFx8_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R"]
   max_slew   = 90
   layers     = [["M6", "M5"]]
   prefix     = "egeria_"

   [wire]
   M5 = { r = 19.7, c = 0.086 }
   M6 = { r = 12.2, c = 0.105 }

   [via]
   bend = 13.5
   pin  = 44.3

   [schedule]
   hold_margin = 20

   [timing]
   derate      = 0.05
   signal_wire = { r = 32.3, c = 0.173 }

The keys are listed in the table below. Times are in ps, lengths in um,
capacitance in fF and resistance in ohm.

======================== ======== ===============================================================
Key                      Default  Meaning
======================== ======== ===============================================================
design.odb               required placed top-level database, before the clock-tree step, which
                                  must exist
design.lefs              required technology LEF first, then cell LEFs (partition LEFs come from
                                  ``partition``)
design.sdc               required one SDC per mode, keyed by mode name
design.def               none     accepted and its path resolved, but read by no part of the tool
corner                   required exactly one corner of role ``slow`` and one of role ``fast``,
                                  each with the standard-cell Liberty files that hold the trunk
                                  buffers and the root drivers
partition                required one entry per master placed at the top: LEF, and Liberty per
                                  corner with the clock-tree-path groups of section 8.2
partition.spef           none     per corner, the partition's extracted parasitics, read by the
                                  flat timing of section 6.6.1 and required for every corner
                                  when timing.flat is true (the judge takes the partitions' SPEF
                                  from the views folder)
partition.netlist        none     Verilog of the routed partition, read by the flat timing of
                                  section 6.6.1 and required when timing.flat is true
partition.crossings      none     per corner, the partition's insertion view
                                  (MASTER_CORNER.insertion.json) whose ``crossings`` list gives
                                  the paths between its clocks (section 4.5), given for every
                                  corner
clock.name               required a clock that reaches a partition clock pin, in every ``[[clock]]``
                                  entry (a clock without an entry is planned all the same)
clock.lag_window         none     for a generated clock only: ``[min, max]`` of the allowed lag of
                                  its arrival behind its master's, at each sink instance's pins,
                                  given for every corner
trunk.buffers            required buffer masters the planner may use
trunk.max_slew           90       slew limit on every trunk pin at the slow corner, at least 1
trunk.layers             required layer pairs (horizontal, vertical) the trunk may route on
trunk.prefix             egeria\_ name prefix of every trunk instance and net, a plain identifier
                                  (letters, digits and underscores, not led by a digit)
wire.LAYER               required resistance (ohm/um) and capacitance (fF/um), each at least 0,
                                  for every layer of trunk.layers, calibrated against extraction
                                  (section 9.3)
via.bend                 0        resistance (ohm) of the via at every corner where a trunk wire
                                  turns from one layer of its pair to the other, a finite number
                                  at least 0 (sections 6.3 and 6.6)
via.pin                  0        resistance (ohm) of the access from every driver and load pin
                                  of a trunk net to the pair's layers, a finite number at least 0
schedule.hold_margin     required hold margin at FF kept by the schedule (section 9.2), at least 0
schedule.crossing_margin hold     hold slack at FF kept on the crossings inside a partition
                         margin   (section 6.1.1), at least 0. The crossings are timed flat on the
                                  partition, so the model's gap of section 9.2 does not apply.
schedule.enable          true     true or false, where false plans zero offsets
schedule.objective       wns      ``wns`` raises the worst setup slack, ``tns`` the endpoint TNS
                                  with the worst slack free (section 6.5)
schedule.timing          model    ``model`` plans the offsets on the paths of the problem file
                                  (section 4.4), ``flat`` on the flat boundary timing (section
                                  6.5.1), which needs timing.flat true
timing.derate            0.0      early and late derate of cell and net delays as a fraction, at
                                  least 0 and below 0.2 (0.05 times early paths by 0.95 and late
                                  paths by 1.05), applied in every timing session of the tool and
                                  in the lag target (section 6.1)
timing.signal_wire       none     resistance (ohm/um) and capacitance (fF/um) of signal nets in
                                  the tool's placement and global-route estimates, both above 0.
                                  Without it signal nets take the values of the trunk's vertical
                                  layer.
timing.flat              false    true or false, where true times the final list's boundary paths
                                  flat (section 6.6.1). Every cell that a partition netlist
                                  instantiates must then have a Liberty view among each corner's
                                  libs, the macros' (fakeram7) included.
timing.repair            none     a mode of design.sdc, whose setup repair after the tree the flat
                                  boundary timing previews (section 6.6.1); needs timing.flat true
window.fraction          0.05     window as a fraction of the period, above 0 and below 1
window.target            0.4      planning target as a fraction of the window (section 9.1), above
                                  0 and at most 1
window.eco_target        window.  eco target, the fraction of the window inside which ``eco``
                         target   keeps a clock's planned spread at its first two levels
                                  (section 6.8), at least window.target and at most 1
refine.iterations        4        bound of the refinement loop, a whole number, where 0 skips
                                  refinement
======================== ======== ===============================================================

4 Problem file
==============

The extractor writes the problem as one JSON object. Its top-level keys
are listed in the table below. Every coordinate is the absolute location
on the die after the instance's orientation is applied.

================ ==============================================================================
Key              Contents
================ ==============================================================================
format           ``"egeria-problem/1"``
units            ``{"time": "ps", "length": "um", "cap": "fF", "res": "ohm"}``
die, core        ``[x0, y0, x1, y1]``
corners          ``[{"name": "ss", "role": "slow"}, {"name": "ff", "role": "fast"}]``
modes            ``[{"name": "func", "periods": {"clk_ctrl": 1000, ...}, "uncertainty":
                 {"clk_ctrl": {"setup": 20, "hold": 5}, ...}}, ...]``, the uncertainty read from
                 the mode's SDC (0 for a clock that has none)
clocks           one object per clock that reaches a sink (4.1)
sinks            one object per sink (4.2)
instances        partition instances and top-level macros: ``name``, ``master``, ``orient``,
                 ``rect``, ``halo``
blockages        ``placement``: list of rectangles; ``routing``: list of ``{"layers", "rect"}``
rows             free placement intervals in the channels: ``{"y", "x0", "x1", "site_width",
                 "height", "orient"}``, after partitions, halos, macros, placement blockages and
                 placed cells are removed
layers           ``{"M5": {"dir": "V", "pitch", "r", "c"}, ...}`` for the layers in trunk.layers
pairs            the configured layer pairs
vias             ``{"bend", "pin"}`` in ohm, from via.bend and via.pin. A problem without it, or
                 without one of its keys, takes 0.
buffers          one object per trunk buffer master (4.3)
dont_touch       ``[{"name", "pins": [[x, y], ...], "bbox"}]``
paths            inter-partition timing at zero top-level arrival (4.4)
crossings        paths between two clocks inside a partition, from its views (4.5)
settings         ``max_slew``, ``prefix``, ``hold_margin``, ``window_fraction``,
                 ``window_target``, ``iterations``, ``schedule_enable``, ``schedule_objective``, ``derate``
                 (timing.derate, 0.0 when not configured), ``path_slew`` (4.4),
                 ``crossing_margin`` (schedule.crossing_margin, hold_margin when absent)
fingerprint      section 5.2
================ ==============================================================================

4.1 Clocks
----------

A clock object holds ``name``, ``root`` and ``generated``. ``root`` gives
the root pin (``"pin"``, ``"x"``, ``"y"``), the driver's master, the
driver's output slew and delay tables per corner (as in 4.3), and
``arrival``, the arrival at the root pin per mode and corner from the
clock's source (for example the path through the clock mux). A clock
whose source is a port has a driver of ``null`` and the port's input
transition from the SDC. ``generated`` is ``null`` for a source clock.
For a generated clock it holds ``master`` (the master clock's name),
``through`` (the sink id of the master clock pin on the generating
instance), ``delay`` per corner as ``{"slew": [...], "value": [...]}``
(the generating instance's arc from that pin to the root pin, from its
model), and ``lag_window`` per corner as ``[min, max]``.

4.2 Sinks
---------

A sink object holds the fields in the table below.

=============== =============================================================================
Field           Contents
=============== =============================================================================
id              ``INSTANCE/PIN``
instance        instance name
master          master name
clock           clock name
x, y            centre of the pin shape on the die, orientation applied
layer           layer of the pin shape
cap             pin capacitance per corner
insertion       per corner: ``{"slew": [...], "early": [...], "late": [...]}`` from the model's
                min_clock_tree_path and max_clock_tree_path groups (rise)
=============== =============================================================================

4.3 Buffers
-----------

A buffer object holds ``master``, ``width``, ``height``, ``area``,
``input_pin``, ``output_pin``, and per corner ``cap`` (input pin),
``max_cap``, ``max_slew``, and the rising tables ``delay`` and ``slew``
as ``{"slew": [...], "load": [...], "value": [[...], ...]}`` with
``value[i][j]`` at ``slew[i]`` and ``load[j]``. The extractor also writes
the falling tables ``delay_fall`` and ``slew_fall`` where the Liberty
arc has them. The trunk carries only rising edges into positive-edge
registers, so the planner reads the rising tables alone and never the
falling ones.

4.4 Paths
---------

A path object gives the worst inter-partition path between two sinks in
one mode: ``launch``, ``capture`` (sink ids), ``mode``, ``setup`` (slack
at the slow corner) and ``hold`` (slack at the fast corner). The list
``setup_ends`` holds the worst setup slack at each partition pin that
the pair's paths end on, so that the schedule counts TNS over endpoints
rather than over pairs. Its lowest entry must equal ``setup`` within
0.01 ps. A problem without it counts ``setup`` alone. Its slacks
are taken with every sink's top-level arrival set to zero and every
sink's clock pin at the reference slew ``s0`` of settings.path_slew
(trunk.max_slew), which the models' clock-to-output and check arcs both
read. The placed database's unbuffered clock nets would otherwise give
the pins slews of several hundred ps (about 500 ps on chip9), outside
the models' tables.

Slack with a trunk then follows as

``setup + (a_capture,early + di_capture,early) - (a_launch,late + di_launch,late)``

``hold - (a_capture,late + di_capture,late) + (a_launch,early + di_launch,early)``

where ``a`` is the planned top-level arrival of the analysis and ``di``
the sink's insertion of that analysis (section 4.2) at ``s0``, plus its
change from ``s0`` to the sink's planned slew at the corner times ``1 +
d`` late and ``1 - d`` early. The insertion at ``s0`` enters without
derate, because with ideal clocks OpenSTA takes a model's clock tree
path delay, as it stands, off both the model's clock-to-output and its
check arcs. Without this term a path between masters of different
insertion (mc_ecc at 181 ps and mc_channel at 144 ps at SS on chip9)
would read 37 ps too well in one direction and 37 ps too badly in the
other. The pessimism of the two sinks' common clock path is then given
back. A problem without settings.path_slew takes the insertion at the
sink's planned slew, also without derate.

4.5 Crossings
-------------

A crossing object gives, for one partition master and corner, the worst
slack of the paths inside the partition from one of its clocks to
another. The fields are listed in the table below.

=========== =================================================================================
Field       Contents
=========== =================================================================================
master      partition master
corner      corner name
launch      the master's clock pin of the launching clock
capture     the master's clock pin of the capturing clock
check       ``setup`` or ``hold``
slack       worst slack ``S`` in ps, with the derate on the partition's own cells and nets,
            no uncertainty between the two clocks, and the capturing or launching clock of
            the pair that is generated at the top given a source latency of ``lag``
lag         the reference lag ``L0`` in ps at which ``slack`` was taken
=========== =================================================================================

The extractor copies them from the ``crossings`` list of each view file
named by partition.crossings. Each entry there has the form ``{"launch":
"clk_ctrl", "capture": "clk_div", "check": "hold", "slack_ps": S,
"lag_ps": L0}``, with the clocks named as in the partition, and the
file's ``pins`` table (each pin's ``clock``) gives their pins. The
extractor stops with an error when a named file holds no ``crossings``
list, belongs to another master or to the other corner role, or names a
clock that no pin carries.

Uncertainty is read per clock and check from each mode's SDC. An SDC
that sets uncertainty between two clocks or on a pin is refused, because
the planner applies one figure per clock and check.

5 Change list
=============

5.1 Format
----------

The change list is a Tcl file for OpenROAD. It is sourced after
``egeria_cts/tcl/replay.tcl``, which defines the commands in the table
below. Every command before ``egeria::commit`` only records; ``commit``
checks everything and then applies the edits, so a rejected list leaves
the database untouched.

======================================================== ===================================================
Command                                                  Meaning
======================================================== ===================================================
``egeria::begin KIND VERSION``                           starts a list; KIND is ``full`` or ``delta``,
                                                         VERSION is 2 (1 for lists without planned
                                                         lines and abstracts key)
``egeria::fingerprint {KEY DIGEST ...}``                 digests of what the list was planned on (5.2)
``egeria::expect_trunk {NAME MASTER X Y ...}``           the trunk instances that must exist before replay;
                                                         empty for a full list
``egeria::buffer NAME MASTER X Y ORIENT``                a trunk buffer, lower-left corner on a legal site
``egeria::remove NAME``                                  removes a trunk buffer (delta lists only)
``egeria::net NAME DRIVER {LOAD ...}``                   a trunk net from DRIVER to the loads, each
                                                         ``INSTANCE/PIN``; loads leave their old net
``egeria::guide NET HLAYER VLAYER {X Y X Y ...}``        the net's layer pair and its corridor as a
                                                         polyline through its pins
``egeria::planned SINK {CORNER INS SLEW OFFSET ...}``    the sink's insertion delay, clock slew and
                                                         offset at each corner as planned; read by
                                                         ``eco``, recorded and not checked by ``commit``
``egeria::commit``                                       checks and applies
======================================================== ===================================================

Every trunk net name starts with trunk.prefix, except a net driven by a
top-level port (a clock rooted at a chip pin): that net keeps the port's
name and its database net, because the netlist writer names a port's
net after the port and the parasitics must name the same net.

``commit`` stops with an error and edits nothing when a fingerprint
digest differs from the database's, when an expected trunk instance is
missing or extra, when a master, instance or pin is unknown, when a
buffer is off the site grid, outside a row or overlaps a placed cell,
or when a net would touch a dont-touch net. Trunk buffers are placed
FIRM. Every net of the list, a port-rooted net included, and every
instance and net whose name starts with trunk.prefix are given
dont_touch, so that repair steps leave them alone. Every net of the list
records the non-default rule ``PREFIXtrunk``, with twice the default
spacing on the trunk layers (section 9.3), and the route step's hook
after global routing assigns it (``egeria::apply_rule``). The global
router charges a rule wire two tracks and cannot reach a partition pin
whose gcell lies inside the partition that way, so it would drop the
rule net by net after its overflow iterations.

5.2 Fingerprint
---------------

The fingerprint is computed by one Tcl procedure, used both by the
extractor and by ``commit``, as SHA-256 digests of text in a fixed order.
Its keys are listed in the table below.

============ ==================================================================
Key          Digest of
============ ==================================================================
instances    every partition instance and macro: name, master, location,
             orientation
pins         every sink's pin shapes after orientation
models       every partition Liberty file named in the configuration, by
             content
sites        rows and the placed non-trunk cells and placement blockages in
             them
constraints  every mode's SDC and every crossings file named in the
             configuration, by content
abstracts    every partition master's outline and obstructions, as the
             database holds them
============ ==================================================================

``commit`` compares every key with the database's, except that a
version 1 list has no abstracts key and a delta list's sites key is not
compared. A delta is replayed on a database that the flow has repaired
and legalized since the eco read it, so only its own buffers are
checked against the rows and the placed cells there.

5.3 Delta lists
---------------

A delta list is written by ``eco`` for a database that holds the
previous list's trunk. Its ``expect_trunk`` names every buffer of the
previous list with its master and place. A buffer that the eco moves or
resizes is removed and given again under its own name at its new master
and place, a buffer that it drops is removed, and a new buffer gets a
name above the highest in use. A net keeps the name of the previous net
from the same driver pin. A net is restated, with its guide, when its
driver, loads, guide or layer pair changed, or when it drives or loads a
buffer that the delta removes or gives. ``commit`` removes trunk nets
that are left without terminals. The delta carries the fingerprint of
the database that the eco read and the planned lines of every sink, as
a full list does.

``eco`` also writes changes.tcl, the merged full list, for a fresh run of
the flow on a database without a trunk. Replaying the delta on the
previous trunk and replaying the merged list on an empty database give
the same buffers, nets and guides.

6 Method
========

6.1 Targets
-----------

Every sink of a clock needs the same total plus its offset. The total
combines the trunk delay, which the tool controls, with the insertion
delay, which is fixed by the partition, so a sink with a short insertion
delay gets a longer trunk path. Targets are kept per corner, because
buffer delay and wire delay scale differently between SS and FF.

The floor of a sink is its total with the fastest legal chain on every
edge of its route, at the route's own length. The common target is the
lowest pair of SS and FF totals that every sink can reach from its floor
with pads whose SS-to-FF ratio lies in the range that buffers and wire
give. An edge without a buffer can only be padded by at least what one
buffer adds to it at its own length, so a sink whose last edge has none
and that needs less than that is left early by that amount. A residual
of up to 0.1 of the planning target per sink, from such a pad or from a pad ratio outside that range, is
accepted before the target is raised. The target is kept from pass to
pass while it is as good as a new choice and at most 3 ps later.

A generated clock is rooted at its generating instance's output pin.
Its root arrival is that instance's master-clock arrival plus the
generating arc. The lag at a sink instance is the generated clock's pin
arrival minus the master clock's pin arrival on the same instance.

Under a derate ``d`` (timing.derate) both clocks' late arrivals grow by
the factor ``1 + d`` and their early arrivals shrink by ``1 - d``, so
the late lag is ``(1 + d)`` times the lag without derate ``L`` and the
early lag ``(1 - d)`` times it. Both must lie in the window ``[low,
high]``, so at each corner every instance starts from the range ``[low /
(1 - d), high / (1 + d)]`` of ``L``. When that range is empty, ``check``
stops with an error naming the clock, the corner and the derate. The
crossings inside the instance's partition then narrow the range
(section 6.1.1).

The master clock is planned first, so the lag at an instance is a fixed
shift plus the generated clock's common target, and each instance's
range gives a range of targets. The target is aimed at the middle of the
range that all instances share, at both corners, and a target outside
that range is priced at 50 ps per ps, against the residual of the
balance. The report gives the lag at each corner for both analyses, and
the range of each instance.

The smallest reachable lag ``s`` of an instance is its lag with every
trunk edge at its fastest chain, taken from each corner's lowest trunk
delay, which is a lower bound. At each corner the pad that the target
needs is ``need = max(b - s)`` and the pad that it may take is ``room =
min(u - s)``, over the instances, where ``[b, u]`` is an instance's range.
A pad of the common target adds at the slow corner between ``r_low`` and
``r_high`` times what it adds at the fast one, the ratio range of the
cone above. ``check`` (and ``build`` and ``plan``) stops with one of the
errors in the table below, printed after ``egeria-cts: error:``, and
writes no file. SOURCE names what sets a bound: ``the window under derate
D`` (``the window`` without derate) or ``CHECK of LAUNCH to CAPTURE in
mode MODE`` for a crossing. Figures are printed to 0.1 ps.

====================================== ==================================================================
Condition                              Message
====================================== ==================================================================
an instance's range is empty           ``clock CLOCK at INSTANCE: no lag at CORNER meets both the lag
                                       window [LOW, HIGH] and the crossings inside MASTER: SOURCE allows
                                       at most U ps and SOURCE needs at least B ps of lag without
                                       derate``
``room < 0`` at a corner               ``clock CLOCK lag window [LOW, HIGH] at CORNER cannot be met:
                                       smallest reachable lag S ps at INSTANCE, above U ps allowed by
                                       SOURCE``, where a bound set by the window reads ``, above U ps
                                       under derate D`` instead, and nothing without derate
``need > room`` at a corner            ``clock CLOCK lag window [LOW, HIGH] at CORNER cannot be met at
                                       every instance: INSTANCE needs at least B ps (SOURCE) and
                                       INSTANCE allows at most U ps (SOURCE) of lag without derate, and
                                       no common target gives both``
``need > room`` across the corners     ``clock CLOCK: no lag meets its limits at both corners: INSTANCE
                                       needs at least B ps at CORNER (SOURCE), a pad of P ps there that
                                       adds at least Q ps at CORNER, where INSTANCE allows at most U ps
                                       (SOURCE) and so R ps of pad``
====================================== ==================================================================

Across the corners, ``need > room`` reads ``max(need_fast+, need_slow+ / r_high) >
min(room_fast, room_slow / r_low)``, with ``x+ = max(x, 0)``.

6.1.1 Crossings inside a partition
----------------------------------

A path inside a partition between a generated clock and its master
(clk_ctrl and clk_div inside a channel) takes its two clock latencies
from the top's two trunks. In flat timing it sees the derate on both
clocks' whole top-level latency, late capture against early launch for
hold and the reverse for setup, and the top's uncertainty, neither of
which the partition's own figure holds. The planner therefore narrows
each instance's lag range so that every crossing of the problem file
(section 4.5) keeps schedule.crossing_margin ``M`` of hold slack at the fast
corner and a setup slack of at least zero at the slow corner, in every
mode in which both clocks run. Hold crossings at the slow corner and
setup crossings at the fast corner are carried in the problem file and
not used.

The terms are listed in the table below, each for one instance, mode
and corner.

====== ===========================================================================
Term   Meaning
====== ===========================================================================
S, L0  the crossing's slack and reference lag
L      lag without derate
A, E   the master clock's planned top-level arrival at the instance's pin in the
       late and the early analysis, so the generated clock's are ``A + (1 + d) L``
       and ``E + (1 - d) L``
D      ``A - E``
C      the late minus early arrival at the last pin that the instance's master clock
       path shares with the path to the generating instance's master clock pin,
       which the timer gives back as common-path pessimism
u      the capturing clock's uncertainty for the check in the mode
R      ``M`` (schedule.crossing_margin) for hold and 0 for setup
====== ===========================================================================

The generated clock is on the late side of a check when it captures a
hold check or launches a setup check, and on the early side otherwise.
Slack moves one ps per ps of the late lag on the late side and of the
early lag on the early side, so the slack at the top and the bound that
keeps it at ``R`` are as in the table below.

========================== ================================================== ==============================================
Generated clock            Slack at the top                                   Bound on L
========================== ================================================== ==============================================
late side (hold from the   ``S + L0 + E - (A + (1 + d) L) - u + C``,          ``L <= (S + L0 - u - D + C - R) / (1 + d)``
master, setup to it)       that is ``S + L0 - u - D + C - (1 + d) L``
early side (setup from     ``S - L0 + (E + (1 - d) L) - A - u + C``,          ``L >= (L0 - S + u + D - C + R) / (1 - d)``
the master, hold to it)    that is ``S - L0 - u - D + C + (1 - d) L``
========================== ================================================== ==============================================

An instance's range at a corner is ``[low / (1 - d), high / (1 + d)]``
cut by the bounds of every crossing kept at that corner, in every mode.
The report lists each kept crossing in each mode with its slack taken
from the arrivals in the first form, measured after refinement, and
marks it met when the slack, rounded to 0.01 ps, is at least ``R``.
Ranges that are each reachable can still leave a crossing short when the
instances' lags differ by more than their shared range allows, so a
report with a short crossing has the status ``outside``.

When the limits with every crossing stop on one of the errors of section
6.1, and setup crossings are among them, the planner gives the setup
crossings of that clock up and plans the lag from the window and the hold
crossings alone. A hold miss inside a frozen partition cannot be mended
at the top, while a short setup crossing only lowers the speed at which
the channel works. The report names the clock under ``held`` with the
error that the full limits gave, lists the setup crossings that are
short, and has the status ``outside``. When the window and the hold
crossings alone still leave no lag, every crossing of the clock is given
up and the target is aimed at the lowest end of the range that the
window leaves all instances, so the lag is as low as the trunk reaches,
and ``held`` says so. The error stands only when the window alone cannot
be met.

On chip9's tool run the late lag at u_ch2 was 257.2 ps at FF, so ``L =
257.2 / 1.05 = 245.0`` ps, and clk_ctrl reached u_ch2's pin at 247.3 ps
late and 215.6 ps early, so ``D = 31.7`` ps. Flat timing gave that
crossing ``C = 15.1`` ps of common-path credit. Take the hold crossing
from clk_ctrl to clk_div at FF as ``S = -0.1`` ps at ``L0 = 280`` ps,
with ``u = 5`` ps and ``M = 20`` ps (chip9's configuration sets 15 ps). The slack at the top is then
``-0.1 + 280 - 5 - 31.7 + 15.1 - 257.2 = 1.1`` ps, short of the margin,
and the bound is ``L <= (-0.1 + 280 - 5 - 31.7 + 15.1 - 20) / 1.05 =
227.0`` ps, a late lag of 238.3 ps. With the window's lower end of ``180
/ 0.95 = 189.5`` ps, u_ch2's range at FF is 189.5 to 227.0 ps, and a
target at its middle puts the lag at 208.2 ps, 36.8 ps below the run's.

6.2 Topology
------------

Sinks are merged bottom-up by deferred-merge embedding on the channel
graph, a grid graph over the free space between partitions for each
layer pair. Each sink enters with its downstream delay (its insertion
delay minus its offset), so the embedding hands the longer path to the
shorter insertion. The merge uses Elmore delay and the fixed root.

6.3 Buffering
-------------

Buffers are placed on free row sites only, at a spacing that keeps every
trunk slew under trunk.max_slew at SS. This limit lies well inside
Liberty's, because both the delay estimate and the slew-dependent
insertion delay of a partition degrade with slow edges. The planner aims
at 95% of the limit, and a stage spans at most 0.65 of the slew-limited
reach of the strongest buffer. An edge no longer than one stage may be
left without a buffer. Slew along a wire is taken as
``sqrt(s_in^2 + (ln 9 * Elmore)^2)``.

The planner times each trunk net from its driver pin to each load pin.
Wire runs take the resistance and capacitance per um of the pair's
horizontal or vertical layer. The driver's tables are read at an
effective load from the net's admittance moments, and the wire delay to
each load is its Elmore delay. Both carry via.pin once at the driver,
in series with the whole net, and once at each load pin, and via.bend
at every turn between two consecutive runs of a wire, in series with
everything beyond it. A layer change at the driver's own point, where
its wires leave in different directions, belongs to the pin access and
has no bend. With both values at 0 the planner's figures are those of
the per-um values alone.

Every trunk net has one driver and at most two loads. A net branches
only at a buffer placed at the merge point, and its guide is one
polyline from one load through the driver to the other.

Trunk nets of different clocks, or of different branches of one clock,
often take the same grid line through a channel. The router then shares
the tracks there out between them with jogs and vias, and the nets
couple to each other. Once every clock is buffered, each straight run of
at least two grid pitches that overlaps another net's run on the same
line is given a lane of its own. The longest run on a line keeps it.
Each other run moves to the lane that adds the least wire among those
half a grid pitch apart, at most four either side, that neither
overlap nor touch another net's run, put no other net's pin on the
moved run or on its stretched jogs, and keep the run and its stretched
jogs clear of partitions, halos, blockages of their own layer and
dont-touch areas, a jog to a pin off the grid included. A pin at the end of a moved run
is reached by a jog. Runs of one net that overlap on a line move
together, and a run with no such lane stays where it is. The guides,
the corridor RC of section 6.6 and the trunk check take the moved runs.

6.4 Two-corner balance
----------------------

Each branch is balanced at SS and FF at once by choosing its split
between buffer delay (stages and size) and wire delay (length and
detour). Every wire length that the balance relies on is anchored by
placed buffers, so a detour ends in a buffer at its far point and the
router cannot shorten it. Added wire is priced, so that a pad is built
from buffers wherever they meet both corners as well as a detour would.

Each edge's chain is chosen for a wanted delay pair by the score
``|delay_slow - wanted_slow| + |delay_fast - wanted_fast| + 0.2 n + 0.5 A
+ 0.02 x``, where ``n`` is the number of buffers, ``A`` their area in um2
and ``x`` the length in um added to the edge's route. The lowest score
wins, and among equal scores the chain with fewer buffers, then the
stronger master, by each master's SS delay into 60 fF at a 40 ps
input slew, then by name. An edge keeps its current masters
whenever their best score is within 0.3 of the winner's, so that the
passes do not trade chains of nearly equal score. The balance loop
settles when a pass changes no edge or every total lies within 0.3 ps of
its wanted total. Otherwise it stops after 5 passes without a new lowest
error, or at 24 passes, and keeps the state of lowest error.

6.5 Schedule
------------

An offset is planned at SS. Its FF value is the SS value divided by
the clock's mean SS-to-FF trunk delay ratio, because the trunk delivers
both from one set of buffers and wires. Offsets are chosen to raise the worst inter-partition setup slack at SS
in every mode: the largest ``t`` such that ``setup + a_capture -
a_launch >= t`` for every path, where ``a`` is the planned top-level
arrival with the offsets included (section 4.4), with hold at FF no less than
schedule.hold_margin and the offsets inside the planning target as hard
constraints. A clock's offsets may spread over what its planning target
leaves above the zero-offset plan's spread, less 2 ps, taken at each
mode, corner and analysis, where an FF room counts the clock's trunk
ratio times over because an SS offset moves the FF arrival by the offset
over that ratio. Each clock has its own ratio, the mean over its sinks
of the planned SS over FF trunk delay held inside the planner's ratio
range (the mean over every clock when a clock has no trunk delay), and
the hold constraint of a path between two clocks scales its FF room by
the smaller of their ratios. That bound is not exact for such a path,
so the hold check of the planned schedule (section 6.5, the keep rule)
is what holds it at schedule.hold_margin. Each trial ``t`` is a system of difference constraints
tested by Bellman-Ford, and a binary search finds the largest. TNS,
summed over the endpoints of section 4.4, is then compared with zero
offsets. A schedule is also refused when it leaves a clock's crossings inside a
partition (section 6.1.1) held where they were not, or takes their
smallest planned excess over the requirement below zero or below where
it was, because offsets on a channel's clock pin move its lag. A schedule that makes setup WNS or TNS worse, in any mode, or
hurts the crossings so, is tried again aiming 0.75, 0.5 and 0.25 of the way from the zero-offset
worst slack to the largest, because offsets that move the worst path
furthest can cost the other paths more TNS than they gain, and zero
offsets are kept when every try fails. A try whose offsets push a
clock's planned spread past its planning target is repeated once at
the same share with that clock's range narrowed by the excess and 1 ps, and five
tries are made at most. The report's worst slack after the schedule is
the slack that the kept offsets aim at, and with the tns objective
the replanned trunk's. The path slacks are
timed on the placed database with the derate of timing.derate, and
signal nets are estimated with timing.signal_wire, because the trunk's
layer values (wider spacing, one layer) read a signal net's delay about
half too low.

With schedule.objective ``tns`` the offsets raise instead the setup
TNS at SS over the endpoints of section 4.4, summed over the modes,
with the same range constraints, hold checked on each path's FF offsets
(each SS offset over its own clock's ratio), and the worst slack left
free. Every trial is judged on its offsets as they will be returned,
each clock anchored as in the wns schedule, so the figures reported are
the figures planned. The path slacks are taken before the flow's repair after the
clock-tree step, which buffers a single long top-level path but leaves a
bus of endpoints behind partition logic as it is. On chip9's tool run
of release 1.0, u_ch2's single cmd_ready path into u_fe was predicted
at -83.3 ps and routed at -20.5 ps, while the front end's command bus
into u_ch1 (20 failing endpoints) was predicted at -71.7 ps and routed
at -93.7 ps (``runs/chip9.md``, section 9). The flat schedule with
timing.repair (section 6.6.1) plans on paths timed after a preview of
that repair, which removes this reason for the tns objective. The TNS search starts from zero offsets.
At each round it tries the steps 16, 8, 4, 2, 1, 0.5 and 0.25 ps in
turn, moving one offset, or two in opposite directions, and takes the
best move of the first step size that gains, until no move gains. It is
a local search and is not proven to reach the largest TNS. The offsets
are kept when TNS rises by 0.5 ps in some mode, drops in none, and hold
and the crossings stay as for the wns objective; a clock whose planned spread then passes its planning
target is tried again with its range narrowed by the excess and 1 ps,
three tries at most. A try in which a path from a clock's sink to an
output port loses setup below the lower of zero and its zero-offset
slack is tried again in the same way, with that clock's range narrowed
by the loss and 1 ps, and its master's too when it is a generated clock,
because the balance gave an offset only by raising the clock's target,
or the master's offsets moved the generated clock's root, neither of
which the search's fixed port side sees (chip11's first run kept zero
offsets on a 19.1 ps loss on a clk_div path to an output port). Each
clock's loss narrows its own range and its master's, so a master can be
narrowed twice in one try, and a loss of up to 0.05 ps is not counted.
When the schedule gives up after such a try, the note of the report
names the clock with the largest loss, the sink that launches its worst
path and that path's endpoint, for example "an output port path of
clock clk_div (u_ch3/clk_div to dram_cmd[0]) drops by 38.8 ps".

6.5.1 Flat schedule
-------------------

With schedule.timing ``flat`` the offsets are planned on the flat
boundary timing of section 6.6.1 rather than on the paths of section
4.4, so that the error of the partition models leaves the schedule and
the paths to and from chip ports take part. It needs timing.flat true
and runs in the steps below.

1. The refinement of section 6.6 runs with zero offsets, and the model
   schedule does not run.
2. The flat sessions of section 6.6.1 time that zero-offset plan.
3. The records become flat paths, as described below.
4. Offsets are planned on the flat paths by schedule.objective as in
   section 6.5, with the ratios and ranges of the zero-offset plan's
   planned figures. A path's clock terms are those of the trial plan
   less those of the zero-offset plan, so they are zero at zero offsets.
5. The refinement runs again with those offsets fixed, starting from
   the corrections of step 1.
6. The flat sessions time the plan with the offsets, and the offsets
   are kept when the keep rule below passes. Otherwise steps 5 and 6
   are repeated once with every offset halved, and when that fails too
   the zero-offset plan and its flat figures are the result. The note
   of the report then gives the reason of each try, the full size
   first (on chip9 the DRAM address outputs refused both).

When step 4 finds no offsets that gain, steps 5 and 6 are skipped. The
refinement's bound (section 6.7) applies to each run, and the status
follows the run of the plan that is kept.

A record's partition side maps to a sink by the instance that holds its
start or end pin and by its launch or capture clock, taken as the
planned clock whose SDC name in the mode it is (section 4.1). A
generated clock met inside the instance that drives its root maps to the
sink through which its master enters that instance (clk_div's registers
in the front end map to the front end's clk_ctrl pin). A port side maps
to no sink and stays fixed, since a source clock's edge at a port does
not move with the trunk. A port timed on a generated clock, whose edge
does move with it, and a partition side that maps to no sink each stop
the command with an error. Crossing records never become flat paths.
Records of one mode with the same launch and capture sides form one
path. Its setup slack is the worst of its setup records at SS, with one
entry of ``setup_ends`` for each endpoint pin, and its hold slack is the
worst of its hold records at FF, with the worst at SS beside it. A path
that has no setup record at SS or no hold record at FF is left out and
counted in the report. A port path that fails setup at SS at zero
offsets by more than its clock's offset range is listed in the report
as unfixable, with its slack and the range, since no offset can close
it (div_phase on chip9).

The clock terms come from the plans' own arrivals, so an offset on the
front end's clk_ctrl pin moves clk_div's root and every clk_div sink
with it, as in section 6.1. The terms of a path between two sinks are
those of section 4.4. A path from a chip input port takes the change of
its capture sink's early arrival at SS for setup and the negative change
of its late arrival for hold. A path to a chip output port takes the
negative change of its launch sink's late arrival at SS for setup and
the change of its early arrival for hold.

The objective counts the paths between partitions only, as the bar of
section 9 does. A port path is a constraint: its setup at SS may not
drop below zero or below its zero-offset slack, whichever is lower.
Hold is bound at both corners, at each path's FF figure as in section
6.5 and at its SS figure without the ratio, each at no less than
schedule.hold_margin or its zero-offset slack, whichever is lower, so a
path that already reads below the margin before the flow's hold repair
binds only at where it is. A port path that fails hold at a corner at
zero offsets is not bound there, because the flow's hold repair must
mend it in any case. On chip9 the DRAM inputs read -917 ps at SS and
-539 ps at FF before that repair, and bound at where they were, they
refused the schedule of chip9's run F (``runs/chip9.md``, section 11),
whose front-end offset of -28.3 ps moved clk_div's sinks 4.0 to 17.1 ps
later at SS. A clock that has a sink on a port path is
anchored to its zero-offset arrivals, as a clock with a sink outside
every path is, because moving all of its sinks together moves its port
paths. An offset that the balance can give only by raising the clock's
target moves the other sinks too. The trial plan's arrivals of step 4
and the timing of step 6 show that, and the keep rule then decides.

The keep rule compares the flat figures of step 6 with those of step 2.
Setup between partitions is counted over endpoints, each at its worst
slack over its between records. For the wns objective its WNS and TNS
at SS may not drop in any mode. For the tns objective its TNS at SS must
rise by 0.5 ps in some mode and drop in none, and the worst slack is
free. Every endpoint is then held on its own, keyed by its mode,
corner, kind, check, launch instance and launch clock: hold at either
corner may not drop below schedule.hold_margin or below its zero-offset
slack, whichever is lower (a port endpoint that fails hold at zero
offsets is free, as above), a port path's setup at SS not below zero or
its zero-offset slack, a crossing record's setup at SS not below zero or
its zero-offset slack, and its hold at FF not below
schedule.crossing_margin or its zero-offset slack. An endpoint that
step 2 did not have counts from its floor alone. The plan with the
offsets must also end with a status (section 7) no worse than the
zero-offset plan's, in the order ok, outside, bound. A drop of up to
0.05 ps is not counted.

The flat figures are taken at the clock-tree step, with the top's
signal wires estimated from placement. Without timing.repair they are
taken before the flow's repair, so a long top-level path that the
repair buffers reads worse there than on the routed chip (u_ch2 to u_fe
on chip9 at -118.7 ps at the tree step and -54.6 ps routed,
``runs/chip9.md``, section 10.3), and such a path can hold the schedule
back. With timing.repair the flow's setup repair after the tree is
previewed (section 6.6.1). Its hold repair after the tree and the
repair after global routing are not previewed. The hold repair buffers
the DRAM inputs, a port path whose setup it gives back, and the repair
after global routing times the signal wires on their routes, which
placement cannot foresee.

6.6 Refinement
--------------

The planned trunk is checked against OpenSTA on a scratch copy of the
database, in every mode and corner. The trunk nets take their
parasitics from the corridors that the change list gives the router:
each net is written as an RC tree in SPEF, rooted at its driver pin,
with one wire to each load along the planned corners, horizontal runs on
the pair's horizontal layer and vertical runs on its vertical layer, at
the configured resistance and capacitance per um, in pi sections of at
most 5 um, each load pin at its wire's end and the driver at the start
of its wires. Runs of two wires that share a track are one wire on the
chip, so collinear runs are merged and cut at every corner that touches
them, and a shared stretch is counted once. Every pin is tied to its
node by via.pin, or by 0.001 ohm when via.pin is 0. When via.bend is
above 0, each layer has its own node at a corner where the net's
horizontal and vertical runs meet, and one resistor of via.bend joins
the two, so a corner shared by several wires of the net has one via.
The point of a pin has one node for both layers and no via. With
via.bend at 0 both layers share every node. Signal nets are
estimated from placement. A trunk net that
the parasitics miss in whole or in part stops the timer with an error,
since it would otherwise be timed without its wire or on the placement
estimate. The nets checked are those of the prefix and every net that
the list's net lines name, so a port-driven root is checked too. A global
route of the trunk nets alone, used before, takes its own topology
rather than the corridors, and read chip9's sinks 0 to 24 ps late
against the routed chip (``runs/chip9.md``, section 9). The balance and the schedule are repeated until
the spread is inside the planning target, or for ``eco`` until the
test of section 6.8, step 6, is met. A branch that needs more than
they can give sends the loop back to the topology.

6.6.1 Flat boundary timing
--------------------------

With timing.flat true, the paths that cross a partition boundary are
timed flat on the final change list, through the partitions' own
netlists and parasitics. The list is applied to a scratch copy of the
database as in the refinement, and the top netlist with the trunk is
written from it without the cells that have no signal pin (tap and
filler cells). Every top-level net other than the trunk is estimated
from placement as a rectilinear spanning tree. The tree is grown from
the net's driver, each pin joining at the nearest pin already in it by
Manhattan distance, and each edge runs horizontally from that pin and
then vertically. Edges that run along one stretch, as two that tie for
mirrored loads do, are one wire there, merged as in the corridor RC of
section 6.6. The wire takes timing.signal_wire's resistance and
capacitance (the trunk's vertical layer without it), in pi sections of
at most 5 um, with every pin tied to its node by 0.001 ohm. The trunk
nets take their corridor RC of section 6.6.

One OpenSTA session is run for each mode and corner, all at once. The
inputs of a session are listed in the table below.

=================== ==========================================================================
Input               Source
=================== ==========================================================================
Liberty             corner.libs of the corner, read before the netlists
netlists            partition.netlist of every master, then the top netlist, linked with no
                    black box
SPEF                the trunk's corridor SPEF and the estimated SPEF of the top, then
                    partition.spef of the corner for each instance (read_spef -path INSTANCE)
constraints         the mode's design.sdc, then timing.derate as early and late derate, and
                    propagated clocks
=================== ==========================================================================

The top's SPEF must be read before the partitions'. Read the other way
round, the partition nets stay apart from the top's at the partition
pins and the top wires are left partly unannotated, which read mini's
worst boundary path 96 ps too well against the judge. A session fails
when report_parasitic_annotation finds a driver annotated only in part,
or not at all while its net has a load. A driver without loads, such as
an unused macro output, carries no path and is only counted.

A session times setup and hold at its corner, as the bars judge both at
both corners. Each partition instance is searched from the clock pins
of its registers and macros, once for each clock that reaches them, and
the chip's input ports (clock ports aside) are searched once, keeping
the worst path to each endpoint in each search. A
path is then classified by the instance that holds its start and its
end, and by its launch and capture clocks, as in the table below.

============== ======================================================================
Kind           Path
============== ======================================================================
between        from a register or macro of one partition instance to one of another
from_ports     from a chip input port to a register or macro of a partition
to_ports       from a register or macro of a partition to a chip output port
crossing       between two clocks inside one partition instance (clk_ctrl to clk_div
               in a channel), whose clock latencies both come from the top
============== ======================================================================

Paths that start and end in one instance on one clock, and paths from
port to port, are counted and dropped. An endpoint that lies neither on
a port nor in a partition instance, a clock pin of a register or macro
outside every partition, a check of a session without any path between
partitions, a record line that cannot be parsed, a failed session and
one that has not finished within 3600 s each stop the command with an
error.

For each kind, boundary.json holds the endpoint count, the failing count
(slack below zero), WNS, TNS (the sum of the negative slacks) and the 20
worst endpoints with their start and end pins, clocks and slack, per
mode, corner and check, where every figure is the worst slack over the
endpoint's paths of that kind. These are flat figures of the planned
trunk at the clock-tree step, and the top-level signal wires are
estimated from placement. With schedule.timing ``flat`` the schedule
plans on them (section 6.5.1).

Without timing.repair the figures are taken before the flow's repairs.
The flow's setup repair after the tree then resizes and buffers the
long top-level paths, and a path that it mends reads far worse at the
tree step than routed (u_ch2 to u_fe on chip9 at -118.7 ps at the tree
step and -54.6 ps routed), while a bus behind partition logic keeps its
slack. With timing.repair set to a mode, the netlist writer previews
that repair on the scratch copy before it writes the top netlist and
the signal pins. It reads the slow corner's Liberty and that mode's
constraints with timing.derate, sets the wire values of section 6.6
and propagated clocks, estimates parasitics from placement and runs
``repair_timing -setup`` with a setup margin of 0 and no cap on the
buffers it adds, as the top flow's repair runs, with every trunk net
and trunk buffer held as dont-touch. The cells that Liberty marks
dont-use stay out, while a platform's own dont-use list of the flow is
not applied. The cells that the repair adds or
resizes then stand in the written netlist and in the estimated signal
tree, at the places that the resizer gave them. The flat sessions time
that netlist, and boundary.json records the mode, the cells added and
resized, and the worst setup slack of the mode at the slow corner
before and after the preview. A preview that fails stops the command
with an error. The preview is never written to the design. Its clock
nets take the trunk's vertical layer as in the refinement, so the top
flow's pre-tree hook must give the flow's own repair the same clock
wire values (the platform's default is 51 ohm/um on ASAP7), or the two
repairs see different clock arrivals (about 60 ps at mini's far sinks).

6.7 Bound
---------

The loop runs at most refine.iterations times. If it ends outside the
planning target (for ``eco``, short of the test of section 6.8, step
6), the list and the report are still written, and the command exits
with status 3. ``build`` writes its last pass, and ``eco`` the earliest
pass with the fewest measured misses and then the smallest excess over
the eco target and the slew limit.

6.8 Eco
-------

A partition that is hardened again late (a netlist drop) brings new
views, while the other partitions' arrivals have been signed off on the
previous trunk. ``eco`` therefore starts from the previous full list and
changes only what the new views require. The steps are listed below.

1. The previous list must be a full list with a planned line for every
   sink of the problem. A version 1 list has none, and its planned
   figures are then read from the sinks group of the report.json beside
   it. The list's fingerprint keys instances, pins and abstracts must
   equal those of the database, and every partition LEF named in the
   configuration must give its master the outline and clock pins that
   the database places (within 0.01 um). A drop that moves a clock pin
   or changes an outline or obstruction therefore stops ``eco`` with an
   error that says a full build is needed, and nothing is written. The
   sites, models and constraints keys may differ.
2. Each clock's tree is rebuilt from the list. The root's net, the
   buffers and the nets between them give the taps (buffers that drive
   two loads) and the edges between root, taps and sinks, with each
   edge's chain of buffers and its wires cut from the guides. Every sink
   must be a load of the list and every load a sink or a trunk buffer,
   and a clock's net may not reach a sink of another clock. Otherwise a
   full build is needed. A buffer that overlaps a placed cell of the new
   database, or has left the rows, is moved to the nearest free site
   within 12 um. When there is none, its clock is planned from scratch
   (level 3 below).
3. A sink is changed when its insertion delay at its planned slew
   differs from its planned insertion by more than 0.5 ps at either
   corner. Its previous total is its planned insertion plus its arrival
   on the rebuilt trunk. Each sink keeps the offset of its planned line,
   and the clock's common target at each corner is the mean of its
   sinks' previous totals less their offsets. The schedule is not
   planned again.
4. A clock needs an edit when, timed with the new views on the rebuilt
   trunk, its planned spread is over its eco target (window.eco_target
   times its window in each mode), one of its lags lies outside its
   window or one of its crossings is short, or when the clock it is
   generated from was edited. Other clocks keep their trunk as it is.
   The eco target may lie above the planning target, because a replan
   moves arrivals that were signed off, while a spread between the two
   still leaves the window its measured growth and reserve.
5. An edit is tried at the levels below in turn. A changed sink is aimed
   at the common target plus its offset, and an unchanged sink at its
   previous total plus the target's move, so that its residual stays.
   The first level at which the clock's planned spread lies inside its
   eco target, its lags inside their windows and its crossings met is
   kept.

   1. Local. Only edges whose every sink is changed may change, and the
      common target stays where step 3 put it.
   2. Target. Every edge of the clock may change, and the common target
      moves later at each corner as far as the sink that its edges can
      bring earliest still needs. A generated clock's target moves with
      its master's mean arrival at the lag instances, so that its lags
      stay. When that fails, the target of section 6.1 for its lag
      windows is tried, with every sink aimed at it and its offset.
      Every unchanged sink of the clock then moves by the target's
      move, which the report gives per sink.
   3. Replan. The clock's whole tree is planned from scratch as
      ``build`` plans it (sections 6.2 to 6.4), to the planning target
      and with the offsets of step 3. A new buffer that lands on a previous buffer of the same master
      takes its name. The report names the clock and the reason each
      lower level failed.

   At the first two levels the allowed edges are measured against their
   shortest channel route, so that a detour can be given back. The
   needs of the sinks are shared out top-down, each allowed edge taking
   the part that every sink below it still shares, and at most one
   child edge of each parent changes in a pass, for at most 24 passes.
   An edge is resized in place, with the present places and wires,
   when the best chain of its present length scores within KEEP (0.3) of
   the best new chain by the score of section 6.4. Otherwise the new
   chain is placed along the shortest route. The allowed edge above each
   sink furthest from its aim is then retuned in turn and kept where it
   brings the sinks nearer their aims, as the balance of section 6.4
   ends. In that polish a spread over the eco target costs more than
   any sink's distance from its aim, and a spread inside it costs
   nothing, so a scheduled offset is not traded for spread that the
   eco target does not need. When no level meets its
   test, the level with the fewest short crossings and lags outside
   their windows, and then the smallest excess over the eco target, is
   kept, and the status follows section 7.
6. The refinement of section 6.6 runs as for ``build``, with the eco
   target in place of the planning target in its test of the measured
   spread, and it ends only when the measured plan also has no miss: no
   sink outside its window, no lag outside its window and no short
   crossing, where the crossings that a clock gave up (section 6.1.1)
   are not counted. The levels of step 5 are judged on the model, so a
   crossing that the model meets can fall short once measured, and the
   next pass then judges the levels again with the measured
   corrections. Each pass starts again from the previous list, with the
   corrections that the last pass measured. With timing.flat true the final plan's boundary paths
   are timed as for ``build``.
7. A plan of the same inputs from scratch, with the corrections of
   the kept pass and the offsets of step 3 and without refinement, is
   made beside it, and the report gives both.

A buffer keeps its name when it stays on its edge. When an edge's chain
is placed again, its buffers take the names of the edge's previous
buffers in chain order, and only the buffers beyond the previous count
get new names. A buffer is counted as kept when its master and place
are unchanged, resized when only its master changed, moved when its
place changed, and added or removed when it exists on one side only.

Note that a generated clock is judged after its master's level is
chosen. A master's edit that shortens a crossing of its generated clock
is left to that clock's own levels, and the master is not edited again.

7 Report
========

report.json holds ``format`` (``"egeria-report/1"``), ``status`` and the
groups below. ``status`` is ``bound`` when the refinement loop reached
its bound. Otherwise it is ``outside`` when a sink or a lag lies outside
its window or a crossing is short, and ``ok`` when none does. A group
over its planning target is marked in ``inside_target`` and in
report.txt, which lays out the same figures.
The groups and their keys are listed in the table below.

============ =========================================================================
Group        Keys
============ =========================================================================
clocks       list, one per clock, mode, corner and analysis: ``clock``, ``mode``,
             ``corner``, ``analysis`` (late, early), ``period``, ``window``,
             ``target``, ``spread``, ``inside_target``, ``sinks``
sinks        list, one per sink: ``id``, ``clock``, ``instance``, ``insertion``,
             ``offset`` and ``slew`` per corner, the late ``arrival`` per mode and
             corner, ``total`` per mode, corner and analysis, ``inside``,
             ``reason``
lag          list, one per generated clock with a lag window, instance, mode,
             corner and analysis: ``clock``, ``instance``, ``mode``, ``corner``,
             ``analysis``, ``lag``, ``window``, ``inside``, and ``range``, the
             instance's range of lag without derate at the corner (section 6.1)
crossings    list, one per generated clock, instance, mode and kept crossing
             (section 6.1.1): ``clock``, ``instance``, ``mode``, ``corner``,
             ``check``, ``launch`` and ``capture`` (clock names), ``slack``,
             ``required``, ``met``
held         object keyed by the name of each generated clock whose crossings
             were given up (section 6.1.1), empty when there is none. Its line of
             text says whether the setup crossings or all of them were given up, the
             latter with the lag aimed low, and gives the error that the full
             limits gave.
schedule     ``enabled``, ``timing`` (``model`` or ``flat``), ``kept``, ``offsets``
             (the number kept), ``worst_before``, ``worst_after``, ``note``, and
             ``modes``, which holds per mode ``before`` and ``after``, each with
             ``paths``, ``wns``, ``tns`` and ``hold_worst``. With the flat timing
             these are the flat paths' figures as planned (setup between
             partitions, hold over every flat path that binds it, which leaves
             out a port path failing hold at zero offsets, and
             ``hold_slow_worst`` and ``port_drop`` beside them), ``flat`` holds
             per mode ``before`` and,
             when step 6 ran, ``after``, each with the timed ``setup_wns`` and
             ``setup_tns`` between partitions, ``hold_worst`` and
             ``port_setup`` over the boundary paths, and the crossing records'
             ``crossing_setup`` and ``crossing_hold``, per corner, and
             ``left_out`` is the number of paths timed at one corner only, with
             the first 20 in ``left_out_paths``, and ``unfixable_ports`` lists
             the port paths that no offset can close, each with its reason
             (section 6.5.1)
trunk        ``buffers``, ``area``, ``by_master``, ``nets``, ``wire`` per layer,
             ``worst_slew`` per corner, ``max_slew``, and ``stages``: one per load of
             a buffer-driven trunk net, with ``net``, ``from`` (the driver's input
             pin), ``to`` (the load's input pin) and the planned ``delay`` between
             them per corner, which the calibration test of section 9.3 compares
             with the routed chip
refinement   present when the refinement loop ran: ``iterations``, one per pass
             with ``iteration``, ``spread`` (the measured late spread, keyed
             ``CLOCK/MODE/CORNER``), ``inside_target``, ``worst_slew`` (the
             worst trunk slew at SS) and, for ``eco``, ``settled`` (the measured
             plan has no miss, section 6.8), ``kept``, the pass whose plan is
             written (the last for ``build``, section 6.7), and ``note``, which
             says how the loop ended
eco          present for ``eco``: ``target`` (the eco target as a fraction of
             the window), ``previous`` (``buffers``, ``nets``,
             ``moved_to_free_sites``), ``changed``
             (one per changed sink with ``planned`` and ``now`` insertion per
             corner), ``clocks`` (one per clock with ``level``, one of ``kept``,
             ``local``, ``target`` and ``replan``, ``reasons``, the failures of
             the lower levels, and ``edges``, the number of edges changed),
             ``delta`` (``kept``, ``resized``, ``moved``, ``added`` and
             ``removed``, each a list of buffer names, ``nets``, the restated
             nets, and ``wire``, the clock's planned trunk wire ``before`` and
             ``after``), ``totals`` (per sink, mode and corner the late totals
             ``before`` on the previous trunk with the planned insertion,
             ``drop`` on the previous trunk with the new views, ``after`` and
             ``scratch``), and ``scratch`` (the plan from scratch of step 7 with
             ``buffers``, ``kept``, the previous buffers it leaves at their
             master and place, ``spread`` per clock and ``status``)
boundary     present when timing.flat is true: ``note``, ``file``
             (``boundary.json``), ``repair`` (null without timing.repair, else
             ``mode``, ``corner``, ``added``, ``resized``, ``removed``,
             ``worst_before`` and ``worst_after`` in ps) and ``sessions``, one per mode and corner with
             ``mode``, ``corner``, ``check``, ``seconds`` and ``kinds``, which
             holds ``wns``, ``tns``, ``endpoints`` and ``failing`` for
             ``between``, ``from_ports`` and ``to_ports`` (section 6.6.1). The
             figures take no part in ``status``.
============ =========================================================================

Every sink outside the window carries one of the reason codes in the
table below.

====================== =================================================================
Code                   Reason
====================== =================================================================
BLOCKED_CHANNEL        no route through the channels reaches the sink within the
                       required delay, because of blockages
DONT_TOUCH             the only routes cross a dont-touch net's region
INSERTION_OUT_OF_REACH the sink's insertion delay exceeds every other sink's total
CORNER_RATIO           the delay ratio between corners that the sink needs lies outside
                       what buffer and wire delay can give together
NO_SITE                no free site where the branch needs a buffer
====================== =================================================================

.. include:: spec_bars.rst

.. include:: spec_testchip.rst

.. include:: spec_chip.rst

..
   ==================================================================
   design_review.rst: review findings and what covers them
   ==================================================================

####################
Design review record
####################

1 Scope
=======

The architecture was reviewed by reading it against the requirements,
before any design work. Each finding below gives a concrete failing
case, its severity, the fix taken into the specification and the test
or run that covers it. A row stays open until its test or run exists
and has been seen to pass on the design and to fail on a bad input.

2 Findings
==========

The findings of the first review are listed in the table below.

==== ======== ======================================================== ================================================ ==================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                           Status
==== ======== ======================================================== ================================================ ==================================== ========
R1   high     clk_div comes from a register in the front end, so it    divider clocked from the clk_ctrl pin ahead of   unit test with an unreachable window partly
              cannot align with clk_ctrl at the channels. Channels     the tree; lag window per corner (spec 11.2);     gives the error; chip9 judge lag
              hardened aligned lose over 150 ps of setup and 90 ps of  channels hardened against it; tool aims at the   figure per mode and corner
              hold inside frozen partitions.                           centre; ``check`` stops when it cannot be met
R2   high     The stock tree step buffers the trunk again after the    stock tree never runs on a trunk net; detours    post-route trunk check, seen to fail partly
              pre-tree hook, and global routing ignores guides. A      end in buffers; guides fix layers; a post-route  on a stock-rebuilt trunk; chip9 run
              100 um detour routed straight leaves a copy 34 ps early  check compares the routed trunk with the list    record of planned against routed
              at both corners.                                                                                          lengths
R3   high     A schedule as one difference-constraint system has no    largest uniform worst slack by binary search,    unit tests of the negative-cycle and covered
              solution on the bar's floorplan (a negative cycle), and  Bellman-Ford per trial, hold and window hard;    infeasible-hold cases
              TNS is not a difference constraint.                      zero offsets when nothing is gained; reject a
                                                                       schedule that worsens WNS or TNS
R4   high     Views written with the clock port's driving cell read    views from an SDC without set_driving_cell, one  model against flat hold test on the   partly
              hold about 23 ps better than flat timing, so a path      corner a session; hold margin includes the       baseline; chip9 judge hold figure
              scheduled to zero model slack fails flat.                measured gap
R5   high     Clock-tree-path groups carrying the earliest and latest  insertion defined as the mean over registers and model insertion against the routed    partly
              register give an early spread of about 70 ps with a      SRAM clock pins, in both groups; SRAM clock      partition within 1 ps; partition run
              perfect trunk.                                           pins hung on the register tree                   records with internal skew
R6   high     A stale list (an instance moved, a partition             fingerprint of instances, pins, models and       replay on a moved instance or a      covered
              re-hardened) replays without complaint, and an eco       sites, checked before any edit; delta lists      changed model stops with no edit;
              delta cannot pass a guard that refuses a buffered trunk. carry the trunk they expect                      delta applies on the previous trunk
R7   medium   Seeding the merge with each sink's required trunk delay  each sink enters with its downstream delay,      two-sink unit test of the signs      covered
              inverts the balance (insertion 300 and 240 ps give a     insertion minus offset
              120 ps spread).
R8   medium   Buffers spaced to Liberty's 320 ps slew limit give       trunk slew under 90 ps at SS; per-layer RC       calibration test on mini, estimate   open
              275 um stages, where layer resistance errs 14 ps a stage calibrated against extraction; insertion tables  against extraction per stage within
              and slew-dependent insertion 5 to 6 ps.                  over the trunk's slews                           5%; judge worst trunk slew
==== ======== ======================================================== ================================================ ==================================== ========

3 Second review
===============

A second reading of the plan gave the cases in the table below. The
last column gives how each case stands.

==== ======== ======================================================== ================================================ ==================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                           Status
==== ======== ======================================================== ================================================ ==================================== ========
S1   high     A lag window applied as source latency at the channel's  window defined at the channel's pins, and        lag unit test; judge prints pin and  partly
              pin, but measured at the registers by the tool, lets a   register lag; clk_ctrl to clk_div paths inside   register lag; flat hold includes
              clk_ctrl to clk_div path inside a channel fail hold by   the channels are part of the flat checks         intra-channel crossings
              50 ps while the bar passes.
S2   high     A uniform setup gain around a loop of partitions is      the schedule maximizes the worst resulting       unit test of a two-partition loop    covered
              never positive, so offsets stay zero and a baseline      slack ``t`` over all paths, then compares WNS    (-80 and +40 ps)
              with lucky skew wins.                                    and TNS with zero offsets
S3   high     A clk_ctrl-only reset clears the divider mid-pulse and   the divider is cleared only by the power-on      single-domain reset test in the      covered
              sends a runt pulse down the clk_div trunk.               reset, which also holds the clk_div domain       smoke testbench
S4   medium   The DRAM ports run on clk_div, but neither clk_div nor   the front end drives div_phase, a clk_ctrl       testbench checks DRAM timing from    covered
              its phase reaches a chip pin, so an external device can  register copy of the divider state, to a chip    the pads and div_phase only
              sample a full controller cycle off.                      pin
S5   medium   The hold margin leaves out the estimate-to-extracted     hold margin of 20 ps: model gap 5, trunk error   chip9 judge hold figure              partly
              trunk error, so a path repaired to the margin can fail   at FF 10, reserve 5 (spec 9.2)
              flat by 10 ps after routing.
==== ======== ======================================================== ================================================ ==================================== ========

4 Review of boundary timing
===========================

The plan to time every path across a partition boundary through the
partitions' own netlists and parasitics, at zero top-level arrival with
each partition clock pin on a clock of its own, and to predict slack
with a planned trunk by formula, was reviewed before any of it was
built. The reviewer worked each case in flat OpenSTA sessions on chip9's
tool run, with the current top-level constraints. The findings are
listed in the table below. The flat timing and the flat schedule
(sections 6.6.1 and 6.5.1) answer B1 to B4 in part, and the other rows
are open.

==== ======== ======================================================== ================================================ ==================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                           Status
==== ======== ======================================================== ================================================ ==================================== ========
B1   high     Per-pin clocks share no clock path, so the session and   add the planned common path's derate back per    a flat session against the judge's   partly
              the formula lose the reconvergence credit that flat      pair, or time the paths flat with the planned    on u_fe to u_ch1 (-122.5 formula,
              timing gives: 32.8 ps at SS on u_fe to u_ch1, more than  trunk on the refinement's scratch database       -97.8 flat)
              the setup bar's whole shortfall.
B2   high     div_phase setup is -262 ps at SS and DRAM input hold     optimize only inter-partition WNS, hold port     schedule unit test with an           partly
              -213 ps at FF whatever the offsets, so port paths take   and in-instance paths no worse than at zero      unfixable port path
              over the objective and the keep-or-revert rule, and a    offsets, keep or revert each kind apart, and
              hold bound on every path is infeasible.                  list unfixable port paths with a reason
B3   medium   Every clk_div arrival follows u_fe's clk_ctrl pin, so    coupling edges between each clk_div sink and     lag unit test with u_fe moved        partly
              moving u_fe by 10 ps at SS moves the lag by 6.5 ps at    u_fe's clk_ctrl pin, bounded by each channel's
              FF, which the draft's graph misses (u_ch2's crossing     trunk room
              hold -12.2 to about -19 ps).
B4   medium   A reset bound with -ignore_clock_latency does not move   latency coefficient 0 for such exceptions and    extractor case with a reset bound    partly
              with the clock, but the formula adds the capture         for unclocked launches
              arrival (rst_div_n into u_ch2: +513.0 flat, +1,240.7 by
              formula).
B5   medium   The SDC's driving cell on all_inputs reaches the new     keep the new ports out of all_inputs while the   session check of zero arrival and    open
              ports and overrides their input transition (60 ps asked, SDC is read, and check arrival and slew          the stated slew at each new port
              81.8 ps given, 37 ps of arrival at 20 fF).               after the update
B6   medium   TNS counts one path per pair, so moving u_ch2 by 5 ps    keep each pair's endpoint slacks                 schedule unit test on a pair with    open
              costs the bar about 145 ps of TNS (29 endpoints) and                                                      many endpoints
              the proxy 5 ps.
B7   low      A generated clock that names -master_clock with a        stop with an error, or rebind the master and     extractor case with -master_clock    open
              detached source loses its source latency (914.3 against  write one set_clock_groups over every clock
              1011.5 ps in a small case).
B8   low      The path fields change meaning under the same format     format egeria-problem/2, /1 refused; netlists,   plan refuses a /1 problem            open
              name, and the fingerprint covers no netlist, SPEF,       SPEFs and uncertainty in the fingerprint
              uncertainty or slew.
B9   low      The window share rests on clk_ctrl at SS late only;      worst growth over clocks, corners and analyses,  section 9.1 arithmetic               open
              clk_div's spread grew 36.9 ps on chip9.                  and the lowest target over modes
==== ======== ======================================================== ================================================ ==================================== ========

5 Findings from the runs
========================

A finding made on a routed chip rather than by reading is listed in the
table below.

==== ======== ======================================================== ================================================ ==================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                           Status
==== ======== ======================================================== ================================================ ==================================== ========
F1   high     chip9's first baseline was built with constraints that   top SDCs with the specification's uncertainty,   chip9 baseline built again and       covered
              its repair could not use: the flow read its worst        derate, drivers, loads and pad-clock budgets;    judged (flow -17.9, flat -74.4 ps);
              inter-partition setup as +87.4 ps and flat timing as     views with the derate inside their check arcs,   tests/views/test_setup.py, seen to
              -51.2 ps, so the stock repair never worked on the paths  written per clock slew                           fail on the old views
              that the setup bar measures.
F2   high     The rebuilt baseline still read -17.9 ps in the flow and check arcs over clock slew by data slew, the     tests/views/test_setup.py and        open
              -74.4 ps flat. write_timing_model times its check arcs   margins timed at seven data slews up to 320 ps   test_hold.py at data slews of 0, 60
              with the data pins at zero slew, and the top drives them                                                  and 200 ps, seen to fail on the old
              at 100 to 150 ps, so the model read setup at u_ch0's                                                      views; chip9 baseline built again
              cmd_valid on mini 48.8 ps better than flat timing, and
              the stock repair and the tool's schedule both worked
              from that figure.
==== ======== ======================================================== ================================================ ==================================== ========

6 Review of the data slew views and the endpoint schedule
=========================================================

The check arcs over data slew, the problem's endpoint slacks and the
schedule's TNS over endpoints, shorter steps and offset range (sections
8.3 and 10.4 of the bars, sections 4.4 and 6.5 of the specification)
were reviewed after they were built, against the routed chip9 runs of
the frozen baseline, by working each case in small OpenSTA sessions.
The findings are listed in the table below.

==== ======== ======================================================== ================================================ ==================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                           Status
==== ======== ======================================================== ================================================ ==================================== ========
G1   high     A clock-to-output arc of a model holds only the late     write an early model with the earliest arrival   none yet                             open
              delay, so the top times hold with the longest path to    at every output over clock slew and load, read
              the output. Over the three full masters the model's      with read_liberty -min in the extractor, the top
              earliest output arrival at FF is 73 to 77 ps late in the flow and the judge; extend the FF hold view test
              median and up to 121 ps late, and hold at                to outputs
              u_ecc3/rd_addr[15] on the tool's run reads +145.95 ps
              with the models against +58.94 ps flat.
G2   high     With ideal clocks OpenSTA takes each model's clock tree  the clock terms add each sink's insertion at the tests/unit/test_path_slew.py and     fixed
              path delay off its clock-to-output and check arcs, and   reference slew without derate (doc/spec.rst,     test_reference_insertion.py
              the path slacks added back only the change of insertion  section 4.4)
              from the reference slew. A pair between masters of
              different insertion read their difference wrongly: ecc2
              to ch2 read +55.6 ps at zero arrival against +2.3 ps
              flat, ch0 to ecc0 +126.5 against +158.7.
G3   high     The path slacks come from the placed database before the time the paths after the flow's own repair on    tests/unit/test_repair_preview.py,   open
              flow's post-tree repair. u_ch2's cmd_ready into u_fe     the refinement's scratch copy; a trial repair on   tests/flow/test_repair_session.py
              reads -65.3 ps there and its top segment 173.1 ps,       the extraction copy was measured (runs/chip9.md,
              against 126.0 ps routed and -20.5 ps flat, so the        section 8.4); timing.repair previews the setup
              schedule's worst path is not the bar's.                  repair in the flat timing (specification, 6.6.1)
G4   medium   The chip's worst path, u_fe/ch_cmd_tag[12] into          time outputs in the view tests under 5 to 20 fF  none yet                             open
              u_ch1/cmd_tag[4], reads -87.4 ps with the models and     on a wrapper net
              -93.7 ps flat, while the capture arc agrees within 0.16
              ps, so u_fe's clock-to-output at about 10 fF is 6.3 ps
              optimistic. The view tests time outputs without load.
G5   low      The schedule's TNS counts partition pins, and the bar    write each input's internal endpoint margins in  none yet                             open
              counts registers: u_fe/ch_cmd_ready[2] feeds three flat  the views and expand the pins by them
              endpoints, and u_fe to u_ch2 has 24 failing pins against
              29 failing registers.
G6   low      One SS-to-FF ratio serves every clock (1.267 on chip9),  a ratio per clock, as section 6.5 states; a path tests/unit/test_clock_ratio.py       fixed
              where clk_ctrl's own is 1.114, so clk_ctrl's FF spread   between two clocks takes the smaller, which the
              can reach 27.41 of its 27.5 ps target.                   keep rule's hold check backs up because that
                                                                       bound is not exact
G7   low      Every schedule try plans the trunk again, so the result  plan every share on the zero-offset tree, keep   none yet                             open
              is not monotone in the share: 0.75 gives -82.5 ps WNS    the best by WNS then TNS, narrow once
              and -1,344.8 ps TNS, 0.5 gives -79.9 and -1,403.7, and
              the loop keeps the first that passes.
==== ======== ======================================================== ================================================ ==================================== ========

7 Review of the corridor RC and the TNS schedule
================================================

The refinement's corridor RC and the tns schedule objective (sections
6.5 and 6.6 of the specification, section 9.1 of the bars) were
reviewed after they were built, against chip9's runs of commits 00abe70
and 559e4b5, with small constructed problems, plans of copies of
chip9's problem and OpenROAD sessions on the mock top. The findings are
listed in the table below.

==== ======== ======================================================== ================================================ ======================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                               Status
==== ======== ======================================================== ================================================ ======================================== ========
H1   high     The corridor RC reads the lag at u_ch2 22.8 ps short at  lanes of their own for trunk runs of different   tests/unit/test_lanes.py; chip9 runs D   fixed
              FF (230.1 against 252.9 ps routed), more than the 10 ps  nets on one line (section 6.3), vias and pin     and E (runs/chip9.md, section 10)
              of trunk error that the crossing margin holds, so the    access in the corridor RC (section 6.6)
              crossings' hold fails at -6.6 and -7.3 ps.
H2   medium   A port-driven root keeps the port's net name, so the     check every net that the list's net lines name   tests/cases/mock/run_mock.py (a net      partly
              annotation check, which took nets by prefix, never                                                         cut to one load); no mock case has       covered
              checked clk_host_i, and a net missing from the                                                             port-driven root
              parasitics is timed without its wire.
H3   medium   The parasitics follow the raw wires, and the router the  snap runs within 0.05 um to one track in the      none yet                                 open
              cleaned guide: two M5 runs of                            guide, the parasitics and the trunk check's
              egeria_clk_ctrl_net16 6 nm apart read 111.4 um in the    corridor length
              trunk check against 80.0 um routed.
H4   medium   A fan-out of more than two loads concatenates its wires  write each further wire out and back through the none yet                                 open
              in the guide, so the router and the trunk check read a   driver, or hold fan-outs to two loads; chip9's
              diagonal back to the driver (40 um of RC against 60 um   trunks have two at most
              of corridor).
H5   medium   The TNS search judged unanchored offsets, so its gains   judge each trial on anchored offsets             tests/unit/test_schedule_anchoring.p      fixed
              could vanish or break hold once each clock was anchored
              (a reported -20 to 0 ps came back as -4 ps with hold 5
              ps under a 20 ps margin).
H6   medium   The hold bound on SS offsets scaled by the smaller ratio check hold on each path's FF offsets             ests/unit/test_schedule_anchoring.py     fixed
              let two clocks of ratios 2.0 and 1.0 move together to
              hold 6 ps, and only the keep rule stopped it.
H7   medium   The keep rule reads no crossing inside a partition: a    add the crossings' slack and newly held clocks   tests/unit/test_schedule_crossings.py    fixed
              -16 ps offset on u_ch2/clk_ctrl takes its FF hold        to the keep rules
              crossing from 13.3 to 3.6 ps and is kept.
H8   medium   The window target of 0.66 was rounded up from 0.658,     round down to 0.65                               doc/spec_bars.rst, section 9.1           fixed
              leaving the window 0.1 ps short at the measured growth.
H9   low      The tns note gave the search's TNS on the zero-offset    take the note from the replanned trunk           tests/unit/test_schedule_anchoring.p      fixed
              clock terms (-478.8 ps), the mode table the replanned
              trunk's (-516.4 ps).
H10  low      The narrowing read late spreads only, while the room     read early spreads too                           tests/unit/test_schedule_anchoring.p      fixed
              counts early ones.
H11  low      The specification's text disagreed with the code on a    text corrected for the missing net and the       none                                     partly
              missing net, the worst slack reported after a tns        reported slack; the rest follows H3 and H4       covered
              schedule, the source of the parasitics and the number
              of loads.
==== ======== ======================================================== ================================================ ======================================== ========

8 Review of lanes, vias and the flat boundary timing
====================================================

The lanes of section 6.3, the vias and pin access of sections 6.3 and
6.6 with their fit (section 9.3 of the bars), the window target of 0.80
(section 9.1 of the bars) and the flat boundary timing of section 6.6.1
were reviewed after they were built, with constructed problems run
against the code and by reading. The findings are listed in the table
below.

==== ======== ======================================================== ================================================ ======================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                               Status
==== ======== ======================================================== ================================================ ======================================== ========
J1   medium   A moved run's corner landed on another net's pin at      refuse a lane that touches another net's run or  tests/unit/test_lanes.py                 fixed
              (71, 42), and a stretched jog overlapped another net's   puts another net's pin on the run or its jogs
              run by 0.5 um, since only overlaps on the lane counted.
J2   medium   A jog from an off-grid pin at x = 71.9 crossed an M5     check the jog's own segment against the          tests/unit/test_lanes.py                 fixed
              blockage, because the check used the nearest grid        obstacles of its layer
              column (x = 71).
J3   medium   Lanes are added after the balance, so the plan's own     assign lanes inside the planner before the last  none yet                                 open
              figures lack their wire (1.8 to 6.6 ps on a 135 um       balance pass, and keep an assignment between
              stage), and a run that changes length between            refinement passes
              refinement passes can swap lanes with another, so a
              sink keeps a correction it no longer needs.
J4   medium   The via fit counts the router's vias (427 on run C)      fit on the planned corners of the same run and   none yet                                 open
              while the model puts one at each planned corner (113),   check the fit on another run
              so about 92 ohm a net is left out; run C had no lanes.
J5   high     The target of 0.80 came from run D alone, planned        growth measured on run E, planned with the vias; bars section 9.1; the flow test of the   fixed
              without the vias, with 1.4 ps left over its growth.      the rule taken over both runs, every corner and  target
                                                                       analysis
J6   medium   The flat boundary timing dropped the crossings inside a  a crossing kind, and setup and hold in every     tests/unit/test_flat_boundary.py,        fixed
              channel and timed hold only at FF and setup only at SS,  session                                          tests/flow/test_flat_session.py
              while the bars judge both.
J7   low      The estimated spanning tree of a signal net ran two      merge collinear runs as the corridor RC does     tests/unit/test_flat_boundary.py         fixed
              edges over one stretch when they tied (69.2 fF against
              51.9 fF for 300 um).
==== ======== ======================================================== ================================================ ======================================== ========

9 Review of the flat schedule
=============================

The flat schedule of section 6.5.1 was reviewed from the requirements
and the changed sections of the specification alone, while its first
code was being written and before any run used it, with constructed
cases worked by hand (a 1000 ps
clk_ctrl period, an SS-to-FF trunk ratio of 1.6 and 6 ps of offset room
where the sections give no chip9 figure). The findings are listed in the
table below, and the section as it stands carries every fix.

==== ======== ======================================================== ================================================ ======================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                               Status
==== ======== ======================================================== ================================================ ======================================== ========
K1   high     Port paths shared the objective, so moving u_ch1 6 ps    the objective counts the paths between           tests/unit/test_flat_schedule.py         fixed
              earlier to help a -150 ps output took the between WNS    partitions; a port path is a constraint at the
              from -60.0 to -60.7 ps and TNS down 114 ps while the     lower of zero and its zero-offset slack
              pooled figures rose.
K2   high     The text asked hold at FF of at least the margin, which  the bound is the lower of the margin and the      tests/unit/test_flat_schedule.py         fixed
              a path at 15 ps before the flow's hold repair cannot     zero-offset slack, as the keep rule has it
              reach inside 6 ps of room, so no schedule was feasible.
K3   high     The keep rule checked only the worst hold, so a between  every endpoint is held at its own floor, keyed   tests/unit/test_flat_schedule.py         fixed
              path falling from 24.0 to 18.4 ps passed behind a port   by mode, corner, kind, check and launch side
              path already at -31.4 ps.
K4   medium   An offset below a sink's floor on an anchored clock is   none in the planner; the trial plan's own        tests/unit/test_flat_schedule_run.py     fixed
              given by raising the clock's target, which moves its     arrivals and the flat timing of the offsets'
              other sinks and their port paths.                        plan judge it, and the keep rule decides
K5   medium   Offsets were kept when their refinement ended at the     the offsets' plan must end with a status no      tests/unit/test_flat_schedule_run.py     fixed
              bound or with a short crossing, and the crossing hold    worse than zero offsets'; the crossing hold
              floor of 0 lay under the crossing margin of 15 ps.       floor is the crossing margin
K6   medium   The text left open whether an offset on the front end's  the clock terms come from the plans' arrivals,   tests/unit/test_flat_schedule.py         fixed
              clk_ctrl pin moves clk_div's root, which changes the     so clk_div's root moves with it
              forecast by 10.5 ps.
K7   medium   Crossing records, or a record with both sides on one     crossing records never become paths; a between   tests/unit/test_flat_schedule.py         fixed
              sink, could enter the schedule and cap it.               record has two instances, so two sinks
K8   medium   A port timed on clk_div moves with the trunk, since its  a port on a generated clock stops the command    tests/unit/test_flat_schedule.py         fixed
              edge carries the generated clock's source latency.       with an error; the chip's ports are on source
                                                                       clocks
K9   medium   Hold was bound at FF only while the keep rule judged     hold is bound at both corners, and a failed      tests/unit/test_flat_schedule.py,        fixed
              both corners, and a failed keep had no retry, so a gain  keep is retried once with the offsets halved     tests/unit/test_flat_schedule_run.py
              of a 4.8 ps offset was lost to a 12 ps one.
K10  low      "Together" read as a sum per kind or a worst per         setup between partitions is counted over         tests/unit/test_flat_schedule.py         fixed
              endpoint, which decide a -3 ps move differently.         endpoints, each at its worst between record
K11  low      The room could come from the planned or the measured     the planned figures of the zero-offset plan,     tests/unit/test_offset_room.py           fixed
              spread, and a measured one could leave it negative.      with a negative room taken as zero
==== ======== ======================================================== ================================================ ======================================== ========

10 Review of the eco
====================

The eco of section 6.8, which edits a previous trunk instead of planning
it again, was reviewed from the requirements and the changed sections
of the specification alone, before its first full-size run, with
chip9's signed-off list and the chip9-ecc2 drop (+61.1 ps at SS and
+28.3 ps at FF on mc_ecc) worked by hand. The findings are listed in the
table below.

==== ======== ======================================================== ================================================ ======================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                               Status
==== ======== ======================================================== ================================================ ======================================== ========
E1   high     A +10% drop on mc_ecc (+18.1 ps at SS) leaves the spread a clock is edited when its planned spread is     tests/unit/test_eco.py                   fixed
              at 49.2 ps, inside the 50 ps window, so the trunk was    over its planning target
              kept 9.2 ps over the 40 ps planning target.
E2   high     The full drop cannot close locally, the target move pads the target moves only as far as the edges need   tests/unit/test_eco.py,                  partly
              the five unchanged sinks below the tap where the         and each unchanged sink keeps its residual;      runs/chip9-ecc2.md
              channels split from u_fe, and clk_div's crossings at     local edges are measured on their shortest
              u_ch0, u_ch2 and u_ch3 then fall short, which clk_ctrl's route; a generated clock follows its master's
              own test does not see.                                   move at its lag pins, then tries its lag target.
                                                                       The master is not edited again when its
                                                                       generated clock cannot close
E3   high     A delta carries the fingerprint of the database before   a delta's sites key is not compared; its own     tests/cases/mock/run_mock.py             fixed
              the tree, while the database that holds the previous     buffers are checked against the rows and cells
              trunk has been repaired and legalized since, so commit
              refused every delta.
E4   high     The abstracts key is read from the database's master, so eco checks every configured partition LEF's      tests/unit/test_eco.py                   fixed
              a new LEF for the same placement was not seen, and a     outline and clock pins against the placed
              moved signal pin stopped an eco that it does not touch.  instances; the key holds outline and
                                                                       obstructions only
E5   medium   chip9's signed-off list has no planned lines, and older  lists are version 2; a version 1 list takes its  tests/unit/test_eco.py                   fixed
              replays fail on the new line.                            planned figures from the report beside it, and
                                                                       commit accepts it without the abstracts key
E6   medium   A resized buffer kept its nets unrestated, so the delta  every net that drives or loads a removed, moved, tests/unit/test_eco.py                   fixed
              left it unconnected, and net names could shift.          resized or added buffer is restated; a net keeps
                                                                       the name of its driver pin's net
E7   medium   Offsets taken from the previous totals lock in the       the planned line carries the sink's offset, and  tests/unit/test_eco.py                   fixed
              residuals (u_ch3 +7.1 ps at FF against +2.6 ps at SS).   a changed sink is aimed at the target plus it
E8   medium   The smallest excess ranked a level with a short crossing levels rank by short crossings and lags first;   tests/unit/test_eco.py                   fixed
              above one slightly over the target.                      the status follows section 7
E9   low      The planned line had no slew.                            the line carries slew and offset per corner      tests/unit/test_change_list.py           fixed
E10  low      Replanned buffers took names of unrelated previous       a replanned buffer takes a previous name only at tests/unit/test_eco.py                   fixed
              buffers, and the classes were counted by name in one     the same master and place; every class is by
              place and by place in another.                           name, master and place
==== ======== ======================================================== ================================================ ======================================== ========

11 Review of the repair preview
===============================

The preview of the flow's setup repair in the flat timing
(specification, section 6.6.1) was reviewed from the requirements, the
changed sections and the change itself, with mini's build at that
commit read for figures. No tool was run for the review. The findings
are listed in the table below.

==== ======== ======================================================== ================================================ ======================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                               Status
==== ======== ======================================================== ================================================ ======================================== ========
P1   high     The preview times clock nets on the trunk's M5 values    the tool run's pre-tree hook sets the clock wire runs/chip9.md, section 12                partly
              (19.7 ohm/um), the flow's repair on the platform's       estimate to the trunk's vertical layer from the
              51.4 ohm/um. On mini u_fe's clk_ctrl read 243.1 ps       list's configuration
              planned and 302.2 ps in the flow's tree report, the
              preview saw +12.8 ps and repaired nothing, and the flow
              repaired div_phase from -48.1 ps.
P2   low      The flow's repair after the tree also mends hold, and    the specification says which repairs are         doc/spec.rst, sections 6.5.1 and 6.6.1   fixed
              the repair after global routing runs again; the spec     previewed and which are not
              said the preview ran as the flow's repair runs.
P3   medium   G3 was marked fixed on tests whose top has no trunk, and G3 stays open until a full-size run shows the    runs/chip9.md, section 12                open
              mini's preview changed nothing, so mini's gain came from preview agreeing with the flow's repair
              the wns objective alone.
P4   low      Section 6.5.1 still said the flat figures come before    the paragraph covers both cases                  doc/spec.rst, section 6.5.1              fixed
              the flow's repair.
==== ======== ======================================================== ================================================ ======================================== ========

12 Review of the eco target
===========================

The eco target (window.eco_target, sections 2, 3, 6.8 and 7 of the
specification and section 9.1 of the bars) was reviewed from the
requirements, those sections, the review of the eco in section 10 and
the change itself. Cases were worked by hand and with the planner's own
functions called from Python, on the unit test chip at the test chip's
planning target of 0.80 with drops of +4, +10 and +19% on mc_ecc against
its scheduled list, and on the unit chip's case whose crossings are
given up. The refinement was driven with a stand-in timer, so no
OpenROAD session was run, and pytest ran tests/unit/test_eco_target.py,
each of whose tests was seen to fail on a changed copy of the tool. An
eco target equal to the planning target decides as before except for T7.
On the +4% drop clk_div, whose master is kept, is judged alone and kept.
Bypass mode's eco target (51.25 ps for clk_ctrl) never binds, because
both modes share the trunk and its spread. The E1 drop (48.9 ps) is
still edited at 0.82, and the ranking of E8 is unchanged. Findings U1
to U4 came from the tests of the eco's measured misses, its kept pass at
the bound and the schedule's retry on an output port's loss, written
from sections 6.5 to 6.8 (tests/unit/test_schedule_retry_and_misses.py).
The findings are listed in the table below.

==== ======== ======================================================== ================================================ ======================================== =============
ID   Severity Failing case                                             Fix                                              Covered by                               Status
==== ======== ======================================================== ================================================ ======================================== =============
T1   medium   A clock whose crossings were given up (section 6.1.1)    step 6 counts misses and leaves out the          tests/unit/test_schedule_retry_and_misse fixed
              has the status outside on every pass, so the eco's       crossings that a clock gave up                   s.py (given-up crossings at both levels)
              refinement never settles. On the unit chip's held case
              (hold slack -60 ps) an eco without any drop reads
              clk_div's hold crossing at u_ch0 at -28.3 ps against 20
              ps, tries all three levels, and would then run all 4
              passes and exit 3, where a build of the same plan exits
              0 with the status outside (section 2).
T2   medium   At the bound the last pass's plan is written, even where the eco keeps the earliest pass with the fewest  tests/unit/test_schedule_retry_and_misse fixed
              an earlier pass was better. The first chip9-ecc2 eco     misses, then the smallest excess, and section    s.py (nine bound cases),
              (its run record, section 2) ended with clk_ctrl inside   6.7 says so                                      tests/unit/test_eco_target.py
              its target and the crossings' hold at 7.0, 5.5, -1.2 and
              -0.8 ps against 15 ps. Step 6 no longer stops there,
              each later pass judges the levels again, and the fourth
              pass's list is written whatever it gives.
T3   medium   window.eco_target may be 1, and the E1 drop (+10% on     section 3 bounds the key by the growth and       tests/unit/test_eco_target.py (0.82      open
              mc_ecc, 48.9 ps in the 50 ps window of the unit chip at  reserve of the bars' section 9.1, as the         edits the E1 drop and 1 keeps it, and
              a target of 0.80) is then kept untouched. The reason     planning target is derived there                 0.82 follows the growth of runs D and E)
              given in step 4, that the window keeps its growth and
              reserve, holds only up to 0.828 on chip9's growth.
T4   low      A +4% drop on mc_ecc reads 40.2 ps, over the 40 ps       section 7 says that a pass's inside_target is    tests/unit/test_eco_target.py (the       open
              planning target, and is kept under the 41 ps eco target. against the eco target in an eco, and report.txt clocks rows keep the planning target,
              The clocks group still marks it inside_target false and  gives the eco target beside the clocks           the eco group gives 0.82)
              report.txt prints OVER, while the refinement pass marks
              it inside_target against 41 ps. Section 7 does not say
              which target a pass uses.
T5   low      Sections 6.6 and 6.7 still end the loop on the planning  sections 6.6 and 6.7 refer to the test of        tests/unit/test_eco_target.py, the       fixed
              target. An eco that ends at 40.5 ps of a 50 ps window    section 6.8, step 6                              refinement tests
              with every crossing met exits 0, and one inside both
              targets with a short crossing exits 3, against what
              section 6.7 says.
T6   low      plan --previous cannot repeat an eco. On the +4% drop an the problem's settings carry window_eco_target,  tests/unit/test_eco_target.py (plan      open
              eco at 0.82 keeps both clocks, while plan --previous on  taken from window.eco_target and by default      --previous reads 0.80 and edits the
              the problem file that the eco writes edits both at the   window_target, and plan --previous uses it       drop)
              local level.
T7   low      An eco target equal to the planning target no longer     steps 4 and 5 take the limit from the unrounded  none                                     open
              gives exactly the former limit, which was the rounded    window, as the refinement does
              product. The limit is now the share times the window
              rounded to 0.01 ps. A period of 1234.567 ps gives a
              61.728 ps window and a limit of 24.692 ps at 0.4 against
              the former 24.69 ps, so a 24.691 ps spread is now kept.
              chip9's windows (50, 62.5, 100 and 125 ps) are exact.
T8   low      eco_target = -0.1 is refused with "window.eco_target     the key is checked against its range alone, and  tests/unit/test_eco_target.py (the key   open
              must be at least 0", a rule that section 3 does not      the message gives the value of window.target     is named)
              state, while 0 gets the range message.
T9   low      No test reached the eco target. The eco tests run plan   eco.make and flow.refine are driven directly     tests/unit/test_eco_target.py            fixed-by-test
              --previous, which uses the planning target, so a share   with a share, the latter with a stand-in timer,
              above it, the settled test and the configuration key had and the key is loaded from a configuration
              no test.
U1   low      Step 6 asks that the measured plan has no sink outside   the sink check takes the measured arrival, or    tests/unit/test_schedule_retry_and_misse open
              its window, while the sink check reads the planned       step 6 says that sinks are judged on the plan    s.py (strict expected failure)
              totals and only lags and crossings read the measured
              arrivals. u_fe/clk_ctrl measured 100 ps late at SS in a
              50 ps window gives no miss.
U2   low      Section 7 could be read as giving the refinement's kept  section 7 gives kept for both, the last pass for tests/unit/test_schedule_retry_and_misse fixed
              pass for eco only, while build writes it too.            build                                            s.py
U3   low      Step 7 plans from scratch with the eco's last            step 7 names the kept pass's corrections         none                                     fixed
              corrections, while at the bound the kept pass may be an
              earlier one, whose own corrections are returned.
U4   low      A generated clock and its master that both lose on an    section 6.5 says that each loss narrows and      tests/unit/test_schedule_retry_and_misse fixed
              output port narrow the master twice, and the 0.05 ps     gives the tolerance                              s.py
              tolerance of the loss was stated only for the keep rule
              of section 6.5.1.
==== ======== ======================================================== ================================================ ======================================== =============

13 Coverage
===========

A row is covered when its test exists, passes on the design and was seen
to fail on a bad input. A partly covered row has its fix in place and
some of its tests or runs still missing. What stands behind each row
that is not open is listed in the table below.

==== ===========================================================================================
ID   Test or run, and what is still missing
==== ===========================================================================================
R1   tests/unit/test_lag.py stops on an unreachable window, and tests/unit/test_derate.py on
     a window that the 5% derate empties. The window is derived per size from the measured
     generation delay, trunk and insertion (section 11.2); the routed channels close across
     it at each corner alone (tests/views/test_lag_window.py, which also fails on a lag two
     windows past the maximum). The judge passes the lag bar on mini and on chip9's tool
     run (200.4 to 257.2 ps at FF, 352.5 to 453.4 ps at SS, late and early) and fails it on
     chip9's baseline at u_ch3. Hold inside u_ch2 still fails by 7.2 ps at FF, because a
     crossing inside a channel sees the derate on both clocks' whole latency.
R2   the mock runner's trunk check flags a stock-built trunk and a rerouted net, and checks
     that every trunk net carries the spacing rule. On the routed chips it flags the stock
     trunks (77 mismatches on chip9, every planned buffer and net missing) and passes chip9's
     tool run with every buffer, net, length and layer as planned; on mini's tool run it
     flags four nets 15 to 20% off their corridors.
R3   tests/unit/test_schedule.py: loop, negative cycle and hold-bound cases.
R4   views are written one corner a session from an SDC without set_driving_cell. The model
     against flat hold test (tests/views/test_hold.py) passes on the views of both sizes,
     against each partition timed flat alone; it does not time the chip's interfaces.
     chip9's tool run has no hold failure between partitions (60.8 ps at FF, flat).
R5   both clock-tree-path groups carry the mean latency, and SRAM clock pins hang on the
     register tree. tests/views/test_insertion.py runs on mini's views.
R6   the mock runner's replay refuses a moved instance, a changed model, an overlap, a
     dont-touch edit, a delta planned on another trunk and a list that leaves a sink undriven,
     each with the database unchanged, and applies a delta on the previous trunk.
R7   tests/unit/test_balance.py two-sink case.
R8   trunk slew is held under 90 ps at SS, and tests/calibration compares every planned
     stage with mini's routed chip. With the platform's wire estimate 32 of 38 stages at SS
     were 5 to 27% slow in the plan. Trunk nets now carry a double-spacing rule, and the
     wire figures are fitted on a routed run with it (flow/top/fit_wire.py, section 9.3);
     on mini's latest run 20 of 43 stages at SS and 24 of 43 at FF are still outside 5%,
     most of them 5 to 9% fast in the plan, while a fit on that run agrees with the
     configured figures within 6%. The test fails and the row stays open.
S1   the window is defined at the channel's pins (section 11.2), and the judge prints the pin
     and register lag. Flat intra-channel crossings are judged on mini only.
S2   tests/unit/test_schedule.py loop case (-80 and +40 ps).
S3   the smoke testbench resets clk_ctrl alone in mid-traffic, and the divider is cleared only
     by por_n.
S4   the testbench's DRAM model samples from the pad clock and div_phase only.
S5   HOLD_SLACK_MARGIN is 20 ps in both top-level runs (section 9.2). chip9's tool run has
     no inter-partition hold failure; the 9 failures inside u_ch2 are those of R1.
H2   the refinement checks every net that the list names; the mock top rejects parasitics
     that miss a net and parasitics that cut one load from a net. No mock case has a trunk
     rooted at a port.
H5   tests/unit/test_schedule_anchoring.py: the returned offsets give exactly the planned
     TNS, and a whole-clock shift is no gain; both fail when the search drops the anchoring.
H6   tests/unit/test_schedule_anchoring.py: hold on a path between clocks of ratios 2.0 and
     1.0 stays at the margin on its FF offsets, and fails when the check scales the SS
     difference by the smaller ratio.
H7   tests/unit/test_schedule_crossings.py: offsets that newly hold a clock, or take the
     smallest crossing excess below zero or below where it was, are refused under both
     objectives. On chip9's problem the kept offset raises that excess from -0.01 to +5.65 ps.
H8   the target is 0.65 (doc/spec_bars.rst, section 9.1); chip9's run at commit 559e4b5
     used 0.66.
H9   tests/unit/test_schedule_anchoring.py: the note's figures are the replanned trunk's.
H10  tests/unit/test_schedule_anchoring.py: an early-only spread counts.
H11  the text on a missing net and on the reported slack is corrected; the rest waits for
     H3 and H4.
H1   tests/unit/test_lanes.py (runs of different nets on one line get lanes, each test seen to
     fail on a broken copy) and tests/unit/test_vias.py; chip9's runs D and E read the far
     clk_div sinks within 2.2 ps at SS and pass the crossings' hold at FF (+16.2 and +9.1 ps).
J1   tests/unit/test_lanes.py: touching runs, another net's pin on the moved run or its
     stretched jog; each fails when its check is taken out.
J2   tests/unit/test_lanes.py: a jog to an off-grid pin through a blockage of its own layer is
     refused, one on the other layer is not.
J5   the growth of runs D and E (doc/spec_bars.rst, section 9.1), and
     tests/flow/test_window_target.py, which recomputes the target from those figures.
J6   tests/unit/test_flat_boundary.py and tests/flow/test_flat_session.py: one entry per check
     in every session, crossings inside an instance kept with their clocks, paths on one
     clock inside an instance dropped; each fails on a copy that drops the kind or a check.
J7   tests/unit/test_flat_boundary.py: mirrored loads share one stretch (c times 300 um), a
     partly shared stretch counts once, separate runs on one line stay apart; the shared
     stretch fails on a copy that lays each edge on its own.
B1   the paths are timed flat with the planned trunk on the refinement's scratch database
     (specification, section 6.6.1; tests/unit/test_flat_boundary.py and
     tests/flow/test_flat_session.py), and the same session on chip9's routed run D gives the
     judge's figures exactly (-69.857 ps, TNS -673.142 ps). With schedule.timing ``flat``
     the schedule plans on them and on the port paths (section 6.5.1), which the test chip
     uses from commit d92c563 on.
B2   the flat schedule's objective counts the paths between partitions, a port path's setup
     binds at the lower of zero and its zero-offset slack, a port path failing hold is free,
     and the keep rule holds each endpoint apart (tests/unit/test_flat_schedule.py). Port
     paths that no offset can fix are not listed with a reason.
B3   the flat schedule's clock terms come from the plans' arrivals, so an offset on u_fe's
     clk_ctrl pin moves every clk_div sink in the forecast (tests/unit/test_flat_schedule.py),
     but its constraint system has no coupling edge, so the trial plan and the flat timing
     catch a lag that the offsets move.
B4   the reset bounds have no hold check, so the flat schedule leaves their paths out and
     lists them; a bound with -ignore_clock_latency and a hold check would still enter with
     the clock's coefficient.
K1   tests/unit/test_flat_schedule.py: a failing output path is not the objective in
     either objective, and port setup binds at the lower of zero and its own slack.
K2   tests/unit/test_flat_schedule.py: hold binds at the lower of the margin and the
     zero-offset slack at both corners, and a port path failing hold is free there.
K3   tests/unit/test_flat_schedule.py: every endpoint is held at its own floor, keyed by
     its launch instance and clock, with the 0.05 ps tolerance.
K4   tests/unit/test_flat_schedule_run.py: the kept figures are the offsets' plan's own
     timing, and a plan that fails it returns zero offsets.
K5   tests/unit/test_flat_schedule_run.py: a worse status is refused and retried at half
     the offsets; the crossing hold floor is schedule.crossing_margin.
K6   tests/unit/test_flat_schedule.py: an offset on the front end's clk_ctrl pin moves
     u_ch2's clk_div sink in the clock terms.
K7   tests/unit/test_flat_schedule.py: crossing records never become paths.
K8   tests/unit/test_flat_schedule.py: a port on clk_div stops with an error, a port on a
     source clock stays fixed.
K9   tests/unit/test_flat_schedule.py and tests/unit/test_flat_schedule_run.py: hold binds
     at SS too, and a failed keep rule is retried once with the offsets halved.
K10  tests/unit/test_flat_schedule.py: setup between partitions counts each endpoint once,
     at its worst between record.
K11  tests/unit/test_offset_room.py: the room comes from the planned spread and is never
     negative.
==== ===========================================================================================

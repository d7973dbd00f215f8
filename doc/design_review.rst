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
R1   high     clk_div comes from a register in the front end, so it    divider clocked from the clk_ctrl pin ahead of   unit test with an unreachable window open
              cannot align with clk_ctrl at the channels. Channels     the tree; lag window per corner (spec 11.2);     gives the error; chip9 judge lag
              hardened aligned lose over 150 ps of setup and 90 ps of  channels hardened against it; tool aims at the   figure per mode and corner
              hold inside frozen partitions.                           centre; ``check`` stops when it cannot be met
R2   high     The stock tree step buffers the trunk again after the    stock tree never runs on a trunk net; detours    post-route trunk check, seen to fail open
              pre-tree hook, and global routing ignores guides. A      end in buffers; guides fix layers; a post-route  on a stock-rebuilt trunk; chip9 run
              100 um detour routed straight leaves a copy 34 ps early  check compares the routed trunk with the list    record of planned against routed
              at both corners.                                                                                          lengths
R3   high     A schedule as one difference-constraint system has no    largest uniform worst slack by binary search,    unit tests of the negative-cycle and open
              solution on the bar's floorplan (a negative cycle), and  Bellman-Ford per trial, hold and window hard;    infeasible-hold cases
              TNS is not a difference constraint.                      zero offsets when nothing is gained; reject a
                                                                       schedule that worsens WNS or TNS
R4   high     Views written with the clock port's driving cell read    views from an SDC without set_driving_cell, one  model against flat hold test on the   open
              hold about 23 ps better than flat timing, so a path      corner a session; hold margin includes the       baseline; chip9 judge hold figure
              scheduled to zero model slack fails flat.                measured gap
R5   high     Clock-tree-path groups carrying the earliest and latest  insertion defined as the mean over registers and model insertion against the routed    open
              register give an early spread of about 70 ps with a      SRAM clock pins, in both groups; SRAM clock      partition within 1 ps; partition run
              perfect trunk.                                           pins hung on the register tree                   records with internal skew
R6   high     A stale list (an instance moved, a partition             fingerprint of instances, pins, models and       replay on a moved instance or a      open
              re-hardened) replays without complaint, and an eco       sites, checked before any edit; delta lists      changed model stops with no edit;
              delta cannot pass a guard that refuses a buffered trunk. carry the trunk they expect                      delta applies on the previous trunk
R7   medium   Seeding the merge with each sink's required trunk delay  each sink enters with its downstream delay,      two-sink unit test of the signs      open
              inverts the balance (insertion 300 and 240 ps give a     insertion minus offset
              120 ps spread).
R8   medium   Buffers spaced to Liberty's 320 ps slew limit give       trunk slew under 90 ps at SS; per-layer RC       calibration test on mini, estimate   open
              275 um stages, where layer resistance errs 14 ps a stage calibrated against extraction; insertion tables  against extraction per stage within
              and slew-dependent insertion 5 to 6 ps.                  over the trunk's slews                           5%; judge worst trunk slew
==== ======== ======================================================== ================================================ ==================================== ========

3 Second review
===============

A second reading of the plan gave the cases in the table below. The
first column gives how each case stands in this design.

==== ======== ======================================================== ================================================ ==================================== ========
ID   Severity Failing case                                             Fix                                              Covered by                           Status
==== ======== ======================================================== ================================================ ==================================== ========
S1   high     A lag window applied as source latency at the channel's  window defined at the channel's pins, and        lag unit test; judge prints pin and  open
              pin, but measured at the registers by the tool, lets a   register lag; clk_ctrl to clk_div paths inside   register lag; flat hold includes
              clk_ctrl to clk_div path inside a channel fail hold by   the channels are part of the flat checks         intra-channel crossings
              50 ps while the bar passes.
S2   high     A uniform setup gain around a loop of partitions is      the schedule maximizes the worst resulting       unit test of a two-partition loop    open
              never positive, so offsets stay zero and a baseline      slack ``t`` over all paths, then compares WNS    (-80 and +40 ps)
              with lucky skew wins.                                    and TNS with zero offsets
S3   high     A clk_ctrl-only reset clears the divider mid-pulse and   the divider is cleared only by the power-on      single-domain reset test in the      open
              sends a runt pulse down the clk_div trunk.               reset, which also holds the clk_div domain       smoke testbench
S4   medium   The DRAM ports run on clk_div, but neither clk_div nor   the front end drives div_phase, a clk_ctrl       testbench checks DRAM timing from    open
              its phase reaches a chip pin, so an external device can  register copy of the divider state, to a chip    the pads and div_phase only
              sample a full controller cycle off.                      pin
S5   medium   The hold margin leaves out the estimate-to-extracted     hold margin of 20 ps: model gap 5, trunk error   chip9 judge hold figure              open
              trunk error, so a path repaired to the margin can fail   at FF 10, reserve 5 (spec 9.2)
              flat by 10 ps after routing.
==== ======== ======================================================== ================================================ ==================================== ========

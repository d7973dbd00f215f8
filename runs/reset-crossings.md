# Reset crossings: a reset of one domain alone

## 1 Cause

Each crossing reset came from a synchronizer that the pad cleared at
once (mc_reset_sync), and its output was then read as logic or data in
a clock domain that the same pad does not clear. A pad edge inside the
capture window of that domain's clock lets its registers sample the
falling net through different paths, so they settle apart or go
metastable. The places are listed in the table below.

| Reset alone | Synchronizer cleared at once | Read in the kept domain by |
|---|---|---|
| rst_host_n | mc_frontend u_xing_ctrl_rst_sync (clk_ctrl) | rd_valid of u_req_xing, so dispatch, the slots and outstanding; discard |
| rst_div_n | mc_channel u_xing_ctrl_rst_sync (clk_ctrl) | aborting, so issue, the queues' pops, the tracker and u_rd_out; abort_count |
| rst_ctrl_n | mc_channel u_xing_div_rst_sync (clk_div) | the engine's window count, which the scheduler and every timer read |
| rst_ctrl_n | mc_frontend u_xing_host_rst_sync (clk_host) | in_ready of u_req_queue, so host_req_ready and pending; rd_valid of u_rsp_xing; abort_all |

Zero-delay simulation cannot show these races, so every reset test of
the smoke testbench passed, and no timing check covered them, because
the assertion enters through the registers' clear arcs from a port
with no clock.

## 2 Check

`flow/rtl/reset_crossing.py` elaborates mc_chip with Yosys at the four
parameter points and follows each pad reset's assertion through logic
and through the asynchronous clear of every register it reaches. A
register with an asynchronous clear or set fails when that event
reaches its data or enable input and the pad does not clear it. A
register that copies another register's output or a pad, bit for bit
and with no enable, is a synchronizer stage and is listed instead.
Registers without a clear (slots, memories, the engine's window) are
counted and not checked. It runs in `tests/flow/test_reset_crossing.py`
with small good and bad cases (tests/cases/rdc).

On the RTL of commit 88645dd the check fails at every point, and it
finds each place of the table above.

| Point | Violations | rst_ctrl_n | rst_div_n | rst_host_n |
|---|---|---|---|---|
| mini | 165 | 84 | 40 | 41 |
| full | 389 | 308 | 40 | 41 |
| mini-nch5 | 205 | 104 | 50 | 51 |
| full-nch5 | 485 | 384 | 50 | 51 |

## 3 Fix

A domain that a reset does not clear now sees it only through a
two-stage synchronizer of its own clock (u_host_rst_at_ctrl,
u_ctrl_rst_at_host, u_div_rst_at_ctrl, u_ctrl_rst_at_div), whose data
input is the pad and whose clear is the domain's own reset, so every
register of the domain takes the reset at one edge (the take-up edge
of the specification, section 19). The mc_frontend request queue is
emptied synchronously at the clk_host take-up edge, and the engine's
window and read capture at the clk_div take-up edge.

The FIFOs between domains were cleared from both sides by those
synchronizers. Each end is now cleared at once only by its own
domain's reset, and the two ends restart through a handshake of four
states (RUN, BLOCK, CLEAR, READY, coded so that each move changes one
bit): an end empties its pointer only after the other end has stopped,
and the other end reads the state through two stages and the pointer
through three, so it already reads the end as stopped when a cleared
pointer arrives. The channels' FIFOs between clk_ctrl and clk_div use
the same FIFO (mc_related_fifo is gone), because their pointers are
now cleared asynchronously as well. The engine takes commands only
while its read return FIFO runs, so no read data reaches a stopped
end.

With the mended RTL the check passes at all four points: 50
synchronizer stages at four channels and 60 at five, no violation.

## 4 Testbenches

The smoke testbench now checks section 19 of the specification edge by
edge: the host port closed from the third clk_host edge after
rst_ctrl_n falls, each read taken before then answered once with
status 3, the response register's two entries delivered as they were,
status 3 responses in ascending tag order, no response given twice,
and no ACT, RD or WR on the DRAM pins after the clk_div take-up edge.
Its first run against the mended RTL found that the engine still put
one command from the old window on the pins at the edge after the
take-up edge, in about half of the clk_ctrl resets. The scheduler now
issues no column or row command while the take-up is seen, and the
window is emptied at the next edge.

A unit testbench (tests/cases/tb/tb_xing.sv) drives one crossing FIFO
between unrelated clocks both ways and between clk_ctrl and clk_div
both ways, at depths 4 and 16, with 400 resets a run of either domain,
both and overlapping, at random phases. It checks order, no item
twice or invented, no item from before a reset read after it, nothing
lost outside a reset, the state table's moves one bit at a time, and
recovery: both ends were back in RUN within 10 cycles of the slower
clock after the later pad rose (bound 16), and the first item reached
the read port within 4 cycles.

Each new check was seen to fail on a planted fault in a copy of the
RTL (19 faults in the FIFO, 13 in the chip). Two FIFO faults that drop
the other domain's reset from the state moves go unseen, because the
other end's BLOCK is seen at the same edge as the synchronized pad. One
chip fault (aborts starting one edge early with data responses first)
went unseen.

| Run | Checks passed | Failed |
|---|---|---|
| smoke, mini | 43,959 | 3 before the engine change, 0 after |
| all five targets (lint, four points, eight FIFO runs) at commit 260469d | 1,013,768 | 0 |

## 5 Front end constraints

The front end's SDC bounded its resets only into clk_ctrl, because
their input delay sat on clk_ctrl while the clock group cut clk_host,
and it bounded no path of the host FIFOs. The resets now carry no input
delay and keep their 500 ps bound into both domains, and every path
between clk_host and clk_ctrl is bounded by the launching clock's
period with no hold check. `flow/partition/crossing_report.tcl` read
the routed full-size front end one corner a session, with the
following worst slacks in ps. No path between the two clocks lies
outside the two FIFOs.

| Paths | Endpoints (base, nch5) | Base SS | Base FF | nch5 SS | nch5 FF |
|---|---|---|---|---|---|
| resets to clk_host (500) | 3, 3 | 447.4 | 472.9 | 439.2 | 470.6 |
| resets to clk_ctrl (500) | 5, 5 | 442.4 | 472.7 | 423.7 | 466.1 |
| u_req_xing pointer and state, host to ctrl (1250) | 7, 7 | 1078.8 | 1171.2 | 1064.9 | 1167.9 |
| u_req_xing slots, host to ctrl (1250) | 725, 904 | 444.5 | 843.1 | 374.7 | 811.8 |
| u_rsp_xing pointer and state, host to ctrl (1250) | 7, 7 | 1049.2 | 1158.8 | 1073.1 | 1170.2 |
| u_req_xing pointer and state, ctrl to host (1000) | 7, 7 | 809.6 | 911.9 | 812.8 | 916.3 |
| u_rsp_xing pointer and state, ctrl to host (1000) | 7, 7 | 797.6 | 907.3 | 816.3 | 917.1 |
| u_rsp_xing slots, ctrl to host (1000) | 328, 328 | 217.7 | 642.5 | 128.5 | 570.0 |

## 6 Masters hardened again

The two changed masters and both front-end variants were hardened at
full size in the work build, side by side with mc_ecc and its ecc2
variant, which were rebuilt because the stage stamps now hash each
master's own RTL files. mc_ecc's views came out bit for bit as frozen
(mc_ecc_slow.lib 74a538271d4b). The final reports are listed in the
table below, with the frozen masters of `runs/partitions.md` beside
them.

| Master | Cells (standard) | Utilization (%) | SS setup WNS (ps) | FF hold WNS (ps) | Frozen SS setup, FF hold (ps) |
|---|---|---|---|---|---|
| mc_channel, first run | | | -30.9 | | 3.5, 20.4 |
| mc_channel, final | 33,441 (16,807) | 68.0 | 87.1 | 17.9 | 3.5, 20.4 |
| mc_frontend | 37,314 (18,602) | 68.2 | 30.0 | 10.2 | 48.6, 6.0 |
| mc_frontend, nch5 | 40,768 (20,308) | 68.4 | 16.9 | 6.9 | |
| mc_ecc | 25,857 (13,082) | 69.1 | 9.3 | 7.5 | bit for bit |
| mc_ecc, ecc2 | 25,858 (13,085) | 69.1 | -3.7 | 6.4 | inputs unchanged |

The channel's first run missed setup at SS by 30.9 ps after detailed
routing, where global routing had ended the repair at +26.7 ps. The
worst path ran from the window's bank field through the scheduler to a
window entry's code bit, and ended in four HB4 cells (460 ps) that the
hold padding had put on that entry's input for the clk_ctrl paths from
the command FIFO's slots, which the clk_div lag window asks to be
slow. The padding had placed 1,721 HB4 cells on 475 window inputs.
Commands from clk_ctrl now land in a clk_div input register before the
window (commit c170cfb), so the padding sits in front of that register
(489 HB4 cells on 69 endpoints), and the window's shift paths carry
none. The channel's repairs also keep a setup margin of 60 ps (25
before), for the 57 ps lost between global and detailed routing. A run
with the larger margin alone ended global routing at +2.2 ps and was
stopped for the input register. The final run ended global routing at
+68.0 ps and detailed routing at +87.1 ps, with no routing violation.

The ecc2 variant's inputs are those of its frozen build, and its final
report reads -3.7 ps of setup at SS inside the slice. The frozen
build's report and view digests were not recorded, so whether this
build matches it was not checked.

## 7 Tops on the new masters

chip9 (`make chip SIZE=full`), chip11 (`make chip11 SIZE=full`) and
chip9-ecc2 (`make chip-variant SIZE=full VARIANT=ecc2`) were run in the
work build at commit c170cfb (chip11 and chip9-ecc2 from d103e53, which
changes only the specification) on the masters of section 6. Their
placements with the trunk are runs/chip9-base-c170cfb.png,
chip9-tool-c170cfb.png, chip11-tool-c170cfb.png and
chip9-ecc2-tool-c170cfb.png. chip9's rerun came out bit for bit its
baseline (mc_chip.odb 0a7e0af6b457), so its drc and lvs were skipped.
`egeria-cts build` took 303 s on chip9 and 710 s on chip11, and
`egeria-cts eco` 290 s on chip9-ecc2, against the 30-minute aim.

chip9 was judged with signoff, drc and lvs included. Every bar passes
but setup, as the table below shows (SS, ps).

| Figure | Baseline | Tool | Bar |
|---|---|---|---|
| clk_ctrl spread, func late | 123.9 | 14.0 | pass (50) |
| clk_div spread, func late | 159.4 | 2.8 | pass (100) |
| clk_div lag, u_ch1 and u_ch3, late | 521.1, 328.7 | 440.2, 452.0 | pass (340 to 500) |
| hold fails at FF, between partitions and in the channels | 108 | 0 | pass |
| setup WNS between partitions, func | -69.8 | -78.3 | fail |
| setup TNS between partitions, func | -837.7 | -1,671.9 | fail |
| setup WNS between partitions, bypass | +180.2 | +171.7 | fail |
| crossings inside the channels, setup, func | +69.4 | +119.3 | pass |
| drc, lvs | pass | pass | pass |
| trunk check | 93 mismatches | 1 mismatch | listed |

The failing endpoints on both runs are the front end's command bus
(u_cmd_slot.head) into the channels' command queue SRAMs, 33 paths
into u_ch1 (-795.1 ps) and 19 into u_ch3 (-770.2 ps) on the tool's run
against 19 and 16 on the baseline. The plan kept zero offsets, because
the schedule's offsets dropped a clk_ctrl path to an output port by
16.0 ps, so the balanced trunk took away the later channel arrivals
(u_ch3 31 ps after u_fe on the baseline) that had helped those buses.
The calibration test fails at both corners, as before.

chip11 was judged with signoff, drc and lvs included, at 16:14 UTC
(rerun bit for bit its baseline, mc_chip.odb 2c7200fa6694). The tool's
run passes balance (clk_ctrl spread at SS 199.5 to 24.7 ps), hold,
trunk, area and setup (func -71.9 ps, TNS -560.5, against -124.9 and
-979.4; bypass +178.1 against +125.1), drc and lvs. It misses lag at
FF, where u_ch2 and u_ch3 read 175.5 and 176.4 ps early against the
window's 180 (the baseline 120.0 and 68.1), and other checks, where
signoff's slack check lists 4 failing items against the baseline's 3.
Neither miss was examined before landing. The trunk check finds 3
mismatches on the tool's run.

The flow's own final reports are listed below (inter-partition setup
at SS, WNS and TNS in ps). chip9-ecc2's judges had not ended when this
was written.

| Block | Baseline | Tool |
|---|---|---|
| chip11 | -122.9, -469.8 | -57.9, -358.4 (two offsets kept) |
| chip9-ecc2 | -73.4, -494.7 | -113.6, -2,085.6 |

## 8 Misses of section 7 examined

The databases of section 7 were read again after landing. Nothing was
changed in the tool or the flow for these findings.

chip11's lag at FF. The routed clk_ctrl reaches u_ch2 and u_ch3 about
19 ps later at SS than the plan's refinement timed it, while the other
sinks lie within 5 ps. A session of OpenSTA on the tool run's netlist
and SPEF, reading the rise arrival at every trunk buffer input, puts
the difference on two stages of the branch that feeds both channels,
listed in the table below (SS, ps).

| Stage | Planned | Routed |
|---|---|---|
| egeria_clk_ctrl_buf5 to buf6 (egeria_clk_ctrl_net5) | 53.2 | 67.2 |
| egeria_clk_ctrl_buf6 to buf7 and buf8 | 37.6, 37.9 | 47.1 |
| every other stage to u_ch2, u_ch3, u_ch0 and u_ch4 | | within 2.8 of the plan |

The trunk check lists egeria_clk_ctrl_net5 at 151.4 um routed against
125.0 um planned, 13.2 um of it on M7, so the router left the guide on
that net. The plan aimed the lag near the low end of the range that
the channel's own clk_ctrl to clk_div hold crossing leaves at FF
(189.5 to 234.4 ps without derate, u_ch2 planned at 205.7), so 16 ps
of extra clk_ctrl delay took the early lag 4.5 ps under the window.
The register lag (clk_div to clk_ctrl at the registers, insertion
included) reads 194.4 ps there and is inside the window.

chip11's slack check. The fourth item is the host inputs in bypass at
SS (host_req_op[0] to the front end, -3.2 ps on 2 of 1,304 endpoints,
+10.8 ps on the baseline). The tool's clk_host trunk reaches u_fe 16.4
ps earlier than the stock net (97.8 against 114.2 ps at SS, slew 94.2
against 130.9 ps), which moves that much slack from the host inputs to
the host outputs: output setup in bypass goes from -144.4 ps on 9
endpoints to -115.5 ps on 4. The tool plans no latency for a clock
with one sink against its port paths, so this is listed as a weakness.

chip9's zero offsets. The schedule was run again on chip9's inputs
with a probe that prints every port path whose setup the trial offsets
lower, and it came to the same decision ("rejected, an output port
path of clock clk_ctrl drops by 16.0 ps"). Its one trial put the
channels' clk_div paths to the DRAM output ports 34.8 to 38.8 ps
later, where they already read -9.1 to -16.0 ps at zero offsets, and
the front end's div_phase port path 16.0 ps later (-253.7 ps at zero
offsets, listed as unfixable). The narrowed ranges left no offset with
a gain, and the note names the first clock in name order rather than
the larger drop, which was clk_div's. The planned balance therefore
kept the channels level with the front end, where the stock tree had
them up to 31 ps later, and the front end's command bus lost that
skew.

## 9 Channel hardened again and the tops run again

The full channel was hardened again at commit e127549 in the work
build, and its final report closes both corners with no routing
violation (SS setup +95.4 ps, FF hold +19.7 ps, 16,723 standard cells,
611 HB4 cells, utilization 67.8%). The release run of commit f1672b0
built the same views byte for byte from a clean clone
(`runs/release-2.0.md`, section 11). chip9, chip11 and chip9-ecc2 were
then run in the work build at commit 340d8ea, whose tool differs from
c170cfb's only in the wording of the schedule's note. Their placements
with the trunk are runs/chip9-base-340d8ea.png and
chip9-tool-340d8ea.png.

chip9 (`make chip SIZE=full`, 17:41 to 19:32 UTC) was judged with
signoff, drc and lvs included. The rerun came out bit for bit its
baseline (mc_chip.odb 7ac70c8f94bb), so its drc and lvs were skipped.
The new baseline reads -97.7 ps, inside the floorplan condition's -50
to -100 ps. Every bar passes but setup TNS, as the table below shows
(SS, ps).

| Figure | Baseline | Tool | Bar |
|---|---|---|---|
| clk_ctrl spread, func late | 124.2 | 7.1 | pass (50) |
| clk_div spread, func late | 99.8 | 6.5 | pass (100) |
| clk_div lag at FF early, lowest | 206.5 (u_ch3) | 202.6 (u_ch0) | pass (180 to 280) |
| clk_div lag at SS late, highest | 504.5 (u_ch1) | 442.8 (u_ch3) | pass (340 to 500) |
| hold fails at FF, between partitions and in the channels | 128 | 0 | pass |
| setup WNS between partitions, func | -97.7 | -96.6 | pass |
| setup TNS between partitions, func | -868.6 | -1,209.3 | fail |
| setup WNS between partitions, bypass | +152.3 | +153.4 | pass |
| crossings inside the channels, setup, func | +49.1 | +114.3 | pass |
| other checks, failing items (electrical, slack) | 4, 6 | 2, 3 | pass |
| drc, lvs | pass | pass | pass |
| chip standard cell area (um2) | 18,618.0 | 18,630.4 | pass (19,176.6) |
| trunk check | 87 mismatches | 2 mismatches | listed |

The failing endpoints are again the front end's command bus
(u_cmd_slot.head) into the command queue SRAMs of u_ch1 and u_ch3, 58
on the tool's run against 52. The plan kept zero offsets. Its tns
schedule raised the planned endpoint TNS from -1,603.9 to -176.2 ps,
and the flat timing refused it. The note of this run keeps the
reason of the second try only, at half size, where the DRAM address
output dram_addr[27] fell from 11.5 ps at zero offsets to -6.8 ps
(from commit f581b3b it gives both tries). Two probes
with tool changes that were not committed (a second try at the share
that the first try's endpoints allow, and port holds below the margin
left free) timed the full offsets at -76.3 ps WNS and -322.0 ps TNS
between partitions. Their bound endpoints were the channels' clk_div
paths to the DRAM address outputs (dram_addr[51] from 9.9 to -4.7 ps,
dram_addr[38] from 10.3 to -2.6 ps) and clk_host's, although clk_host
has no offset: host_req_ready fell from -20.1 to -21.5 ps and two host
inputs' hold at SS from 20.5 to 19.0 ps. A third probe printed the
clk_host trunk of each plan that the flat timing read. Its planned
arrival is the same in all three (125.9 ps at SS), but in the plan
with the full offsets the lanes, which are assigned after the balance,
moved the run of egeria_clk_host_net0 from x = 245.655 to 248.040 um,
off a grid line that a clk_ctrl run of that plan claimed, with two
jogs of 2.4 um, and the refinement does not correct a clock with one
sink. Neither probe found a
share of the offsets that keeps every floor, so the changes were
dropped. The calibration test fails at both corners, as before.

chip11 (`make chip11 SIZE=full`, 18:44 to 20:54 UTC) was judged the
same way; its rerun came out bit for bit its baseline. A first start at
18:33 planned the tool's run while uncommitted probe changes were in
the checkout, so it was stopped before routing and started again. The
new baseline reads -106.2 ps, 6.2 ps outside the floorplan condition,
as on every chip11 floorplan before (item 22 of the README). The
tool's run passes every bar but setup, as the table below shows (SS,
ps); runs/chip11-base-340d8ea.png and chip11-tool-340d8ea.png show the
placements.

| Figure | Baseline | Tool | Bar |
|---|---|---|---|
| clk_ctrl spread, func late | 203.2 | 24.6 | pass (50) |
| clk_div lag at FF early, u_ch2 and u_ch3 | 121.7, 69.5 | 184.4, 184.0 | pass (180 to 280) |
| hold fails at FF | 0 | 0 | pass |
| setup WNS between partitions, func | -106.2 | -125.7 | fail |
| setup TNS between partitions, func | -548.6 | -905.7 | fail |
| setup WNS between partitions, bypass | +143.8 | +124.3 | fail |
| other checks, failing items (slack, electrical, macros) | 3, 4, 1 | 3, 4, 1 | pass |
| drc, lvs | pass | pass | pass |
| chip standard cell area (um2) | 22,820.5 | 22,819.6 | pass (23,505.1) |
| trunk check | 103 mismatches | 3 mismatches | listed |

The plan kept zero offsets ("an output port path of clock clk_div
(u_ch1/clk_div to dram_addr[14]) drops by 19.7 ps"), and its trunk is
the one of section 7, with the same three nets flagged by the trunk
check (egeria_clk_ctrl_net5 again 151.4 um routed against 125.0 um).
u_ch2 and u_ch3 again read their lag about 17 ps under the plan, which
this time left 4 ps above the window. The worst paths are the front
end's command bus into u_ch1's command queue SRAM (-125.7 ps, 25
failing endpoints), where the baseline's are the channels' cmd_ready
into the front end (-106.2 ps, 10 endpoints), since the stock tree
reaches the channels late. At commit c170cfb the same plan routed at
-71.9 ps against a baseline of -124.9 ps, so on this floorplan too the
setup bar is decided by the flow's variation around a balanced trunk
(README, item 1).

chip9-ecc2 (`make chip-variant SIZE=full VARIANT=ecc2`, 19:32 to 21:11
UTC, commit 6d1a494, whose tool is that of 340d8ea) was judged the
same way, on chip9's plan above; its rerun came out bit for bit its
baseline. `egeria-cts eco` took 221 s. The re-hardened ECC slices
arrived 62 ps later at SS than planned (241.8 against 179.8 ps), the
local level left 46.7 ps of spread against the eco target of 41.0 ps,
and the target level kept 32 of the 42 buffers (7 moved, 5 added, 3
removed). Every bar but setup passes, as the table below shows (SS,
ps); runs/chip9-ecc2-tool-6d1a494.png shows the placement.

| Figure | Baseline | Tool | Bar |
|---|---|---|---|
| clk_ctrl spread, func late | 87.1 | 15.4 | pass (50) |
| clk_div spread, func late | 102.2 | 6.5 | pass (100) |
| hold fails at FF | 138 | 0 | pass |
| setup WNS between partitions, func | -69.1 | -103.8 | fail |
| setup TNS between partitions, func | -632.5 | -1,641.5 | fail |
| setup WNS between partitions, bypass | +180.9 | +146.2 | fail |
| other checks, failing items (electrical, slack) | 4, 6 | 2, 3 | pass |
| drc, lvs | pass | pass | pass |
| chip standard cell area (um2) | 18,618.4 | 18,624.0 | pass (19,176.9) |
| trunk check | 91 mismatches | 1 mismatch | listed |

The eco keeps the previous list's offsets, which are zero, so the
balanced trunk again takes away the skew that the stock tree gives
the front end's command bus: the worst path is that bus into u_ch1's
command queue SRAM on both runs (-103.8 ps and 73 failing endpoints on
the tool's run, -69.1 ps and 42 on the baseline).

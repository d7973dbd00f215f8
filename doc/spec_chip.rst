..
   ==================================================================
   spec_chip.rst: test chip masters, ports and behaviour
   ==================================================================

12 Data flow
============

The test chip, mc_chip, is a memory controller with NCH DRAM channels.
It is split into three kinds of master, and the top level contains only
their instances, the clock mux and wiring. The nine-instance chip has
NCH = 4 (u_fe, u_ch0 to u_ch3, u_ecc0 to u_ecc3). The eleven-instance
variant has NCH = 5, and its fifth pair is named g_ch4.u_ch4 and
g_ch4.u_ecc4 because it sits in a generate block.

A host request enters mc_frontend on clk_host, crosses to clk_ctrl and
is mapped to one channel. The command goes to channel i directly, and
write data goes to ECC slice i, which encodes it and forwards the code
word to channel i. The channel executes commands in order on its DRAM
port, which runs on clk_div. Read data returns as a code word to ECC
slice i, which corrects and logs errors, and then to mc_frontend, which
returns it to the host on clk_host.

The masters are listed in the following table. Cell counts are from
the flow's synthesis step (CORNER = WC) of each master alone, with the
SRAMs as macros.

.. list-table::
   :header-rows: 1

   * - Master
     - Function
     - Clock pins
     - SRAM macros (full)
     - Cells full / mini
   * - mc_frontend
     - host port, request queue, clock-crossing FIFOs, address map,
       response arbiter, clock divider
     - clk_host, clk_ctrl, clk_div_o (out)
     - 2 x fakeram7_256x32 (request queue)
     - 17,727 / 3,053
   * - mc_ecc
     - SECDED encode, decode and correct, error log and counters
     - clk_ctrl
     - 1 x fakeram7_256x32 (error log)
     - 12,785 / 2,385
   * - mc_channel
     - command and write data queues, bank timers, refresh, DRAM port
     - clk_ctrl, clk_div
     - fakeram7_256x34 (commands), fakeram7_256x32 (write data)
     - 15,281 / 2,887

Every macro of the mini set is a fakeram7_64x21. The kit's Verilog
models of these macros OR the write data into the stored word, whereas
their Liberty and LEF views describe an ordinary SRAM. Simulation must
therefore use a copy with a plain write.

13 Clocks and crossings
=======================

clk_ctrl is selected from two pads by u_clkmux (AO22x2_ASAP7_75t_R)
and u_clkmux_sel (INVx2_ASAP7_75t_R). bypass_en is static and may only
change while por_n is asserted. clk_div is made in mc_frontend by the
toggle register clk_div_reg on clk_ctrl, followed by u_clk_div_buf
(BUFx4_ASAP7_75t_R in the RTL), whose output drives the pin clk_div_o.
The generated clock is defined on that buffer's output. Because the
ASAP7 flip-flops have only a QN output, the partition flow folds the
inverter that synthesis places after the register into u_clk_div_buf,
which becomes an INVx4 driven by QN (section 11.2). clk_div goes from clk_div_o to
the clk_div pin of every channel.

The clock periods of both modes are given in the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional (bypass_en = 0)
     - Bypass (bypass_en = 1)
   * - clk_ctrl
     - clk_ctrl_i or clk_byp_i
     - 1000 ps
     - 1250 ps
   * - clk_div
     - clk_ctrl / 2
     - 2000 ps
     - 2500 ps
   * - clk_host
     - clk_host_i
     - 1250 ps
     - 1250 ps

clk_host is asynchronous to clk_ctrl. clk_div is synchronous to
clk_ctrl and lags it by the divider and its buffer, so paths between
the two are timed as ordinary paths. Data cross between any two of the
clocks through Gray-pointer FIFOs (mc_async_fifo). Each end of such a
FIFO announces its pointer in Gray code and its state in two bits
(section 19), and the other end reads the pointer through three
synchronizer stages and the state through two. A slot is written at
the edge that announces it, so it has settled two reader cycles before
the reader can see it. Every pointer and state path between two
clocks runs from one register to one register. In the channel, the
commands that cross to clk_div land in the DRAM engine's input
register before its window.

The DRAM device sees only the pad clocks. div_phase is a clk_ctrl
register that holds the same value as clk_div_reg. clk_div rises at a
clk_ctrl rising edge at which div_phase is sampled low.

14 Parameters
=============

Every size is a plain integer parameter on each master, and its
default is the full size. mc_chip selects the sets with its parameter
MINI (0 for full, 1 for mini) and passes them down. The values are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Masters
     - Full
     - Mini
     - Meaning
   * - NCH
     - mc_frontend, mc_chip
     - 4 (5)
     - 4
     - number of channels
   * - DATA_W
     - all
     - 26
     - 8
     - data word width
   * - TAG_W
     - all
     - 8
     - 4
     - host tag width
   * - ROW_W
     - all
     - 13
     - 7
     - DRAM row address width
   * - BANK_W
     - all
     - 4
     - 1
     - DRAM bank address width
   * - COL_W
     - all
     - 8
     - 2
     - DRAM column address width
   * - QUEUE_DEPTH
     - mc_frontend, mc_channel
     - 256
     - 64
     - depth of the SRAM queues
   * - AFIFO_DEPTH
     - mc_frontend
     - 16
     - 4
     - depth of the clk_host crossing FIFOs
   * - SLOT_DEPTH
     - mc_frontend
     - 2
     - 1
     - depth of the per-channel output and input slots
   * - LOG_DEPTH
     - mc_frontend, mc_ecc
     - 256
     - 64
     - error log entries
   * - COUNT_W
     - mc_ecc
     - 16
     - 8
     - error counter width
   * - REPEATS
     - mc_ecc
     - 16
     - 2
     - repeat tracker entries
   * - WINDOW
     - mc_channel
     - 8
     - 2
     - command window of the DRAM engine
   * - TRACK_DEPTH
     - mc_channel
     - 8
     - 4
     - reads in flight below clk_ctrl
   * - BURST
     - mc_channel
     - 2
     - 2
     - beats per code word on the DRAM port
   * - T_REFI
     - mc_channel
     - 1950
     - 250
     - refresh interval in clk_div cycles

The DRAM timing parameters of mc_channel (RL, T_RCD, T_RP, T_RAS,
T_RTP, T_WR, T_WTR, T_RRD, T_FAW, T_RFC) are the same in both sets and
are listed with the DRAM port. The widths derived from the parameters
are given in the following table.

.. list-table::
   :header-rows: 1

   * - Width
     - Definition
     - Full
     - Mini
   * - CHECK_W
     - Hamming check bits for DATA_W
     - 5
     - 4
   * - CODE_W
     - DATA_W + CHECK_W + 1
     - 32
     - 13
   * - CH_W
     - clog2(NCH)
     - 2
     - 2
   * - LOCAL_W
     - ROW_W + BANK_W + COL_W
     - 25
     - 10
   * - HADDR_W
     - LOCAL_W + CH_W
     - 27
     - 12
   * - DQ_W
     - ceil(CODE_W / BURST)
     - 16
     - 7
   * - ADDR_W
     - max(ROW_W, COL_W)
     - 13
     - 7
   * - LOG_ADDR_W
     - 3 + clog2(LOG_DEPTH) + 1
     - 12
     - 10

The data word is 26 bits wide so that its code word fills one
fakeram7_256x32 word and a command fills one fakeram7_256x34 word.

15 Masters
==========

Every port between masters is a valid/ready interface on clk_ctrl. A
transfer takes place at a rising clock edge at which valid and ready
are both high. Every receiving port is a FIFO whose ready depends only
on its own state, and every output comes from a register, so no
combinational path crosses a partition boundary. Per-channel ports of
mc_frontend are packed arrays indexed by channel.

15.1 mc_frontend
----------------

The ports of mc_frontend are listed in the following table. Each
ch\_ and ecc\_ port is NCH wide in its first dimension.

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk_host, clk_ctrl
     - in
     - 1
     -
     - clocks
   * - rst_host_n, rst_ctrl_n, por_n
     - in
     - 1
     - async
     - pad resets
   * - clk_div_o
     - out
     - 1
     -
     - clk_div, output of u_clk_div_buf
   * - div_phase
     - out
     - 1
     - clk_ctrl
     - copy of the divider state
   * - host_req_valid, host_req_ready
     - in, out
     - 1
     - clk_host
     - host request handshake
   * - host_req_op
     - in
     - 2
     - clk_host
     - 0 read, 1 write, 2 or 3 error log read
   * - host_req_addr
     - in
     - HADDR_W
     - clk_host
     - word address
   * - host_req_data
     - in
     - DATA_W
     - clk_host
     - write data
   * - host_req_tag
     - in
     - TAG_W
     - clk_host
     - tag returned with the response
   * - host_rsp_valid, host_rsp_ready
     - out, in
     - 1
     - clk_host
     - host response handshake
   * - host_rsp_data, host_rsp_tag
     - out
     - DATA_W, TAG_W
     - clk_host
     - read data and its tag
   * - host_rsp_status
     - out
     - 2
     - clk_host
     - response status
   * - ch_cmd_valid, ch_cmd_ready
     - out, in
     - NCH
     - clk_ctrl
     - command handshake
   * - ch_cmd_write
     - out
     - NCH x 1
     - clk_ctrl
     - 1 for a write
   * - ch_cmd_bank, ch_cmd_row, ch_cmd_col
     - out
     - NCH x BANK_W, ROW_W, COL_W
     - clk_ctrl
     - DRAM address
   * - ch_cmd_tag
     - out
     - NCH x TAG_W
     - clk_ctrl
     - host tag
   * - ecc_wr_valid, ecc_wr_ready
     - out, in
     - NCH
     - clk_ctrl
     - write data handshake
   * - ecc_wr_data
     - out
     - NCH x DATA_W
     - clk_ctrl
     - write data
   * - ecc_log_valid, ecc_log_ready
     - out, in
     - NCH
     - clk_ctrl
     - error log read handshake
   * - ecc_log_addr, ecc_log_tag
     - out
     - NCH x LOG_ADDR_W, TAG_W
     - clk_ctrl
     - error log address and host tag
   * - ecc_rsp_valid, ecc_rsp_ready
     - in, out
     - NCH
     - clk_ctrl
     - response handshake
   * - ecc_rsp_data, ecc_rsp_tag, ecc_rsp_status
     - in
     - NCH x DATA_W, TAG_W, 2
     - clk_ctrl
     - response

15.2 mc_ecc
-----------

The ports of mc_ecc are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk_ctrl
     - in
     - 1
     -
     - clock
   * - rst_ctrl_n, por_n
     - in
     - 1
     - async
     - pad resets
   * - wr_valid, wr_ready, wr_data
     - in, out, in
     - 1, 1, DATA_W
     - clk_ctrl
     - write data from mc_frontend
   * - code_valid, code_ready, code_data
     - out, in, out
     - 1, 1, CODE_W
     - clk_ctrl
     - code word to mc_channel
   * - rd_valid, rd_ready
     - in, out
     - 1
     - clk_ctrl
     - read return handshake
   * - rd_code, rd_tag, rd_addr, rd_abort
     - in
     - CODE_W, TAG_W, LOCAL_W, 1
     - clk_ctrl
     - read return from mc_channel
   * - log_valid, log_ready, log_addr, log_tag
     - in, out, in, in
     - 1, 1, LOG_ADDR_W, TAG_W
     - clk_ctrl
     - error log read from mc_frontend
   * - rsp_valid, rsp_ready
     - out, in
     - 1
     - clk_ctrl
     - response handshake
   * - rsp_data, rsp_tag, rsp_status
     - out
     - DATA_W, TAG_W, 2
     - clk_ctrl
     - response to mc_frontend

15.3 mc_channel
---------------

The ports of mc_channel are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk_ctrl, clk_div
     - in
     - 1
     -
     - clocks
   * - rst_ctrl_n, rst_div_n, por_n
     - in
     - 1
     - async
     - pad resets
   * - cmd_valid, cmd_ready
     - in, out
     - 1
     - clk_ctrl
     - command handshake
   * - cmd_write, cmd_bank, cmd_row, cmd_col, cmd_tag
     - in
     - 1, BANK_W, ROW_W, COL_W, TAG_W
     - clk_ctrl
     - command from mc_frontend
   * - wr_valid, wr_ready, wr_code
     - in, out, in
     - 1, 1, CODE_W
     - clk_ctrl
     - code word from mc_ecc
   * - rd_valid, rd_ready
     - out, in
     - 1
     - clk_ctrl
     - read return handshake
   * - rd_code, rd_tag, rd_addr, rd_abort
     - out
     - CODE_W, TAG_W, LOCAL_W, 1
     - clk_ctrl
     - read return to mc_ecc, rd_addr = {row, bank, col}
   * - dram_cmd
     - out
     - 3
     - clk_div
     - DRAM command
   * - dram_bank, dram_addr
     - out
     - BANK_W, ADDR_W
     - clk_div
     - bank, and row or column
   * - dram_dq_out, dram_dq_oe
     - out
     - DQ_W, 1
     - clk_div
     - write data and its output enable
   * - dram_dq_in
     - in
     - DQ_W
     - clk_div
     - read data

16 Interfaces and ordering
==========================

The host port uses valid/ready on clk_host. The host must not make
host_req_valid depend on host_req_ready. The host may withdraw or
change a request until it is taken. Reads and error log reads
carry a tag, and a tag must not be reused until its response has been
taken. Writes are posted and get no response, so their tag is ignored.

Each host request is mapped to a channel by its address, which is
arranged as {row, bank, col, channel}. The bank sent to the DRAM is the
bank field XOR the low BANK_W bits of the row. Channel field values of
NCH and above alias onto channels 0 and up, which happens only when
NCH is not a power of two.

The following rules hold at every interface.

* Requests for one channel are executed in the order in which the host
  port accepted them. A read returns the data of the last write to the
  same address accepted before it.
* mc_frontend dispatches the command and the data of a write in the
  same cycle, and the channel pairs the n-th write command with the
  n-th code word from its ECC slice.
* Read returns of a channel leave mc_channel in command order, and
  read responses of one channel reach the host in command order.
  Responses of different channels can reach the host in any order.
* An error log read is answered by the ECC slice, so it can overtake
  reads of its channel that are still in the channel. It sees every
  read answered before it was accepted, and none accepted after it.
* The channel issues column commands in order. Row commands (ACT and
  PRE) for younger commands in the window can go ahead when no older
  command in the window uses the same bank.

Responses carry one of the status values in the following table.

.. list-table::
   :header-rows: 1

   * - host_rsp_status
     - Meaning
   * - 0
     - data correct as read
   * - 1
     - single-bit error corrected
   * - 2
     - uncorrectable error, data not valid
   * - 3
     - aborted by a reset, data zero

An error log read is answered with status 0, or 3 when a reset aborts
it.

17 Error log
============

Each ECC slice decodes an extended Hamming code (bit 0 of the code word
is the overall parity, bit p at p >= 1 is Hamming position p). Data
bit i sits at the i-th Hamming position that is not a power of two. A
syndrome that points past the code word is uncorrectable. A
corrected or uncorrectable read writes a record to a circular log in
the slice's SRAM and updates the counters. Aborted reads are not
decoded. Counters saturate at 2^COUNT_W - 1. A record is
{uncorrectable, syndrome, rd_addr}, which is 31 bits at full size and
15 bits in mini.

The host reads the log with host_req_op = 2. The request address is
{space, index, part, channel} from its least significant bit upwards
as channel (CH_W bits), part (1 bit), index (clog2(LOG_DEPTH) bits) and
space (3 bits). The spaces are given in the following table. Values
wider than DATA_W are read as two parts, part 0 being the low DATA_W
bits.

.. list-table::
   :header-rows: 1

   * - Space
     - Index
     - Part
     - Data
   * - 0
     - entry
     - 0, 1
     - log record
   * - 1
     - 0
     -
     - corrected errors
   * - 1
     - 1
     -
     - uncorrectable errors
   * - 1
     - 2
     -
     - {wrapped, next entry to be written}
   * - 2
     - DRAM bank
     - 0
     - corrected errors of that bank
   * - 2
     - DRAM bank
     - 1
     - uncorrectable errors of that bank
   * - 3
     - code bit
     -
     - corrected errors of that code bit
   * - 4
     - entry
     - 0, 1
     - repeat tracker {count (4 bits), rd_addr}, zero when empty
   * - 5 to 7
     -
     -
     - zero

The part bit of a one-part value and the address bits above the space
field are ignored, and an index past the table reads zero. The DRAM
bank of space 2 is the bank sent to the DRAM (section 16), the one in
rd_addr.

The repeat tracker holds the addresses that had an error most
recently and counts the errors at each of them, 1 when the address is
entered, up to 15. A new address replaces the entry entered longest
ago. The log pointer and every counter
are cleared by a clk_ctrl reset, while the SRAM content is not.

18 DRAM port
============

Each channel has its own DRAM port on clk_div. The device samples the
command pins at every rising edge of clk_div (edge n). The commands
are given in the following table.

.. list-table::
   :header-rows: 1

   * - dram_cmd
     - Command
     - dram_bank
     - dram_addr
   * - 0
     - NOP
     -
     -
   * - 1
     - ACT, open a row
     - bank
     - row
   * - 2
     - RD, read a code word from the open row
     - bank
     - column, zero-extended
   * - 3
     - WR, write a code word to the open row
     - bank
     - column, zero-extended
   * - 4
     - PRE, close the bank
     - bank
     -
   * - 5
     - PREA, close all banks
     -
     -
   * - 6
     - REF, refresh, all banks closed
     -
     -

A code word moves in BURST beats of DQ_W bits, beat k carrying code
bits k x DQ_W and up, with the last beat padded with zeros. For a WR
sampled at edge n, the controller drives beat k on dram_dq_out with
dram_dq_oe high during the clk_div cycle that ends at edge n + 1 + k.
For a RD sampled at edge n, the device must drive beat k on
dram_dq_in so that it is stable at edge n + RL + k, where the
controller samples it.

The controller keeps the spacings in the following table, in clk_div
cycles between the edges that sample the two commands. The testbench
DRAM model checks every one of them.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Spacing
   * - RL
     - 3
     - read latency, RD to first read beat
   * - T_RCD
     - 3
     - ACT to RD or WR, same bank
   * - T_RP
     - 3
     - PRE or PREA to ACT or REF
   * - T_RAS
     - 8
     - ACT to PRE or PREA, same bank
   * - T_RTP
     - 2
     - RD to PRE or PREA, same bank
   * - T_WR
     - 4
     - end of write burst (WR + BURST) to PRE or PREA, same bank
   * - T_WTR
     - 2
     - end of write burst to RD
   * - T_RRD
     - 2
     - ACT to ACT
   * - T_FAW
     - 12
     - at most four ACT in this window
   * - T_RFC
     - 24
     - REF to ACT or REF
   * -
     - BURST
     - RD or WR to the next RD or WR
   * -
     - RL + BURST
     - RD to WR, leaving one idle half cycle on a shared DQ bus

A refresh falls due every T_REFI cycles counted from the clk_div
reset. The controller then stops issuing ACT and column commands,
closes all banks with PREA and issues REF, which the device samples
within T_RAS + T_RP + 3 cycles of the edge at which the refresh fell
due (14 cycles at both sizes, when an ACT is issued at that edge). After every clk_div reset the controller starts with all timers at
their longest value and issues PREA before any other command.

19 Resets
=========

Each clock domain has a pad reset, and por_n resets every domain. A
reset is asserted asynchronously in the domains that it clears and
released through a two-stage synchronizer in each partition that has
the domain, so the logic leaves reset two cycles of its own clock after
the pad rises. A domain that a reset does not clear sees it only
through a two-stage synchronizer of its own clock, whose output falls
at the domain's take-up edge, the second edge of its clock after the
pad falls (the third when the first stage misses the fall). The
take-up edge is the last edge at which a transfer through the domain's
ports or crossings can complete, and the registers that the reset
empties are cleared at the edge after it. Each pad reset must be
held low for at least three cycles of every clock in the chip (7.5 ns
in bypass mode). While the logic behind a port is in reset its ready
is low and its valid is ignored.

por_n also holds the clock divider, so clk_div stays low during
power-on reset. The divider is never stopped by rst_ctrl_n, to avoid a
runt clk_div pulse.

The FIFOs between two domains are emptied at both ends when either
domain is reset, and pass no data until both ends have restarted. Each
end moves through the states of the following table. A reset of the
end's own domain puts it in BLOCK at once, with an empty pointer. The
other end is seen through its state and pointer synchronizers, and the
other domain's reset at the take-up edge.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - End
     - Next state
   * - RUN
     - 00
     - transfers
     - BLOCK when the other domain's reset is taken, or the other end
       is seen in BLOCK or CLEAR
   * - BLOCK
     - 01
     - stops
     - CLEAR, with the pointer emptied, when the other end is seen out
       of RUN
   * - CLEAR
     - 11
     - empty
     - READY when the other domain is out of reset, the other end is
       seen in CLEAR or READY, and its pointer reads zero in all three
       synchronizer stages
   * - READY
     - 10
     - waits
     - CLEAR when the other domain's reset is taken or the other end is
       seen in BLOCK, otherwise RUN when the other end is seen in READY
       or RUN

An end transfers only in RUN while the other domain's reset is not
taken. The DRAM engine takes commands only while its read return FIFO
runs, so that no read data arrives at a stopped end.

The effect of a reset of one domain alone is given in the following
table.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Requests in flight
   * - rst_host_n
     - mc_frontend host side (request queue, tag table, response
       register) and the clk_host ends of both host FIFOs
     - all clk_ctrl and clk_div state
     - Requests not yet dispatched to a channel are dropped. No
       request is dispatched after the clk_ctrl take-up edge, and the
       responses owed at that edge are discarded. New requests for a
       channel wait until that channel owes none. Dispatched requests
       complete and their writes reach the DRAM.
   * - rst_ctrl_n
     - every clk_ctrl register in all partitions (dispatch, slots, ECC
       slices with log pointer and counters, channel queues) and the
       clk_ctrl ends of all FIFOs. The mc_frontend request queue is
       emptied at the clk_host take-up edge.
     - clock divider, DRAM engine with bank state, timers and
       refresh, host side tag table and response register
     - The host port closes after the clk_host take-up edge and stays
       closed while rst_ctrl_n is asserted. Requests taken after the
       pad falls, up to that edge, are dropped. Responses already in the host
       response register (two entries) are delivered as they are.
       Every other read and error log read that the host port accepted
       gets a status 3 response from mc_frontend, in ascending tag
       order, and the host port stays closed until the last of them has
       entered the response register. No command leaves the window
       after the clk_div take-up edge, and the window and the engine's
       input register are emptied at the edge after it, so writes not
       yet on the DRAM pins by the take-up edge are lost. Bursts already
       on the pins complete, and their read data is discarded.
   * - rst_div_n
     - DRAM engine, command window, read capture and the clk_div ends
       of the channel FIFOs
     - channel command and data queues, all clk_ctrl and clk_host
       state
     - Commands in the window or crossing are dropped. No command is
       issued to clk_div after the clk_ctrl take-up edge, and each read
       issued and not yet returned by then gets a status 3 response
       from the channel, in order. Each dropped write is lost, and a write
       burst cut by the reset leaves that DRAM word undefined. Queued
       commands run after the reset. No refresh is issued during the
       reset.

While rst_div_n is asserted, dram_cmd is NOP and dram_dq_oe is low.
The host port stays open during a clk_div reset.

20 Pins
=======

The pins of mc_chip are grouped in the following table. The counts are
for NCH = 4, and NCH = 5 adds one DRAM port and one address bit.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Full
     - Mini
   * - clocks and mode
     - clk_ctrl_i, clk_byp_i, bypass_en, clk_host_i, div_phase
     - 5
     - 5
   * - resets
     - por_n, rst_ctrl_n, rst_div_n, rst_host_n
     - 4
     - 4
   * - host request
     - host_req_valid, host_req_ready, host_req_op, host_req_addr,
       host_req_data, host_req_tag
     - 65
     - 28
   * - host response
     - host_rsp_valid, host_rsp_ready, host_rsp_data, host_rsp_tag,
       host_rsp_status
     - 38
     - 16
   * - DRAM port, per channel
     - dram_cmd, dram_bank, dram_addr, dram_dq_out, dram_dq_oe,
       dram_dq_in
     - 53
     - 26
   * - total
     -
     - 324
     - 157

21 Verification
===============

The smoke testbench (tests/cases/tb) runs mc_chip with both parameter
sets under Verilator. It contains a DRAM model per channel, a host
driver and a reference model that holds the last written data of each
address. It runs traffic on every channel in both modes, resets each
domain alone in mid-traffic with an access in the first cycle after the
reset ends, injects single-bit and double-bit errors from a DRAM model
and reads back the error log. It also lints the RTL at four parameter
points. A second testbench runs one crossing FIFO between unrelated
clocks and between clk_ctrl and clk_div, at depths 4 and 16, through
400 resets of either domain, both or overlapping, at random phases.
The last line gives the number of passed and failed checks, and the
script exits non-zero on any failure, on a build failure or when fewer
checks ran than expected.

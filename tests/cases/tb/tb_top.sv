// ====================================================================
// tb_top.sv        Smoke testbench for mc_chip
// ====================================================================
`timescale 1ps/1ps

module tb_top;

  import mc_pkg::*;

  parameter int MINI = 1;
  parameter int NCH  = 4;

  // sizes, as mc_chip derives them
  localparam int DATA_W      = (MINI != 0) ? 8   : 26;
  localparam int TAG_W       = (MINI != 0) ? 4   : 8;
  localparam int ROW_W       = (MINI != 0) ? 7   : 13;
  localparam int BANK_W      = (MINI != 0) ? 1   : 4;
  localparam int COL_W       = (MINI != 0) ? 2   : 8;
  localparam int LOG_DEPTH   = (MINI != 0) ? 64  : 256;
  localparam int T_REFI      = (MINI != 0) ? 250 : 1950;
  localparam int BURST       = 2;
  localparam int CH_W        = (NCH > 1) ? $clog2(NCH) : 1;
  localparam int HADDR_W     = ROW_W + BANK_W + COL_W + CH_W;
  localparam int CHECK_W     = secded_check_bits(DATA_W);
  localparam int CODE_W      = DATA_W + CHECK_W + 1;
  localparam int DQ_W        = (CODE_W + BURST - 1) / BURST;
  localparam int ADDR_W      = max2(ROW_W, COL_W);
  localparam int LOCAL_W     = ROW_W + BANK_W + COL_W;
  localparam int LOG_AW      = $clog2(LOG_DEPTH);
  localparam int NTAG        = 1 << TAG_W;

  // clock half periods in ps, clk_host unrelated to the other two
  localparam int CTRL_HALF = 500;
  localparam int BYP_HALF  = 625;
  localparam int HOST_HALF = 629;

  localparam longint TIMEOUT_PS = 20_000_000;

  // ------------------------------------------------------------------
  // Chip and pins
  // ------------------------------------------------------------------
  logic clk_ctrl_i = 0, clk_byp_i = 0, clk_host_i = 0, bypass_en = 0;
  logic por_n = 0, rst_ctrl_n = 0, rst_div_n = 0, rst_host_n = 0;
  logic div_phase;

  logic                host_req_valid = 0, host_req_ready;
  logic [1:0]          host_req_op = '0;
  logic [HADDR_W-1:0]  host_req_addr = '0;
  logic [DATA_W-1:0]   host_req_data = '0;
  logic [TAG_W-1:0]    host_req_tag = '0;
  logic                host_rsp_valid, host_rsp_ready = 0;
  logic [DATA_W-1:0]   host_rsp_data;
  logic [TAG_W-1:0]    host_rsp_tag;
  logic [1:0]          host_rsp_status;

  logic [NCH-1:0][2:0]        dram_cmd;
  logic [NCH-1:0][BANK_W-1:0] dram_bank;
  logic [NCH-1:0][ADDR_W-1:0] dram_addr;
  logic [NCH-1:0][DQ_W-1:0]   dram_dq_out, dram_dq_in;
  logic [NCH-1:0]             dram_dq_oe;

  always #(CTRL_HALF) clk_ctrl_i = ~clk_ctrl_i;
  always #(BYP_HALF)  clk_byp_i  = ~clk_byp_i;
  initial begin
    #137;
    forever #(HOST_HALF) clk_host_i = ~clk_host_i;
  end

  mc_chip #(.NCH(NCH), .MINI(MINI)) u_chip (.*);

  wire dev_clk = bypass_en ? clk_byp_i : clk_ctrl_i;

  // The board holds the devices in reset until clk_div has run once,
  // because the chip's clk_div flops only clear on a clk_div edge.
  logic dram_rst_n;

  always @(posedge u_chip.clk_div or negedge por_n)
    if (!por_n) dram_rst_n <= 0;
    else        dram_rst_n <= 1;

  for (genvar c = 0; c < NCH; c++) begin : g_dram
    tb_dram #(
      .CODE_W (CODE_W),
      .BANK_W (BANK_W),
      .ROW_W  (ROW_W),
      .COL_W  (COL_W),
      .BURST  (BURST),
      .T_REFI (T_REFI)
    ) u_dram (
      .dev_clk   (dev_clk),
      .dev_rst_n (dram_rst_n),
      .div_phase (div_phase),
      .cmd       (dram_cmd[c]),
      .bank      (dram_bank[c]),
      .addr      (dram_addr[c]),
      .dq_out    (dram_dq_out[c]),
      .dq_oe     (dram_dq_oe[c]),
      .dq_in     (dram_dq_in[c])
    );
  end

  // ------------------------------------------------------------------
  // DRAM transfer phase
  // ------------------------------------------------------------------
  // The constraints time the DRAM port as two-cycle transfers on the pad
  // clock, which holds only while the devices act exactly at clk_div's
  // rising edges. clk_div is read before the edge updates it.
  always @(posedge dev_clk) if (por_n)
    check(div_phase === u_chip.clk_div, "div_phase marks clk_div edges",
          $sformatf("div_phase %b clk_div %b", div_phase, u_chip.clk_div));

  // ------------------------------------------------------------------
  // DRAM model access, constant scope indices only
  // ------------------------------------------------------------------
  // A fifth channel is reached as g_dram[NCH-1], which still names a
  // scope that exists when NCH is 4, and is guarded by NCH > 4.
  int dram_errors [NCH];
  int dram_refreshes [NCH];
  int dram_commands [NCH];
  bit dram_armed [NCH];

  for (genvar c = 0; c < NCH; c++) begin : g_dram_status
    always @(posedge clk_ctrl_i) begin
      dram_errors[c]    = g_dram[c].u_dram.errors;
      dram_refreshes[c] = g_dram[c].u_dram.refreshes;
      dram_commands[c]  = g_dram[c].u_dram.commands;
      dram_armed[c]     = g_dram[c].u_dram.inject_armed;
    end
  end

  function automatic void dram_arm(int c, int key, logic [CODE_W-1:0] mask);
    case (c)
      0: begin g_dram[0].u_dram.inject_key = key; g_dram[0].u_dram.inject_mask = mask; g_dram[0].u_dram.inject_armed = 1; end
      1: begin g_dram[1].u_dram.inject_key = key; g_dram[1].u_dram.inject_mask = mask; g_dram[1].u_dram.inject_armed = 1; end
      2: begin g_dram[2].u_dram.inject_key = key; g_dram[2].u_dram.inject_mask = mask; g_dram[2].u_dram.inject_armed = 1; end
      3: begin g_dram[3].u_dram.inject_key = key; g_dram[3].u_dram.inject_mask = mask; g_dram[3].u_dram.inject_armed = 1; end
      default: begin g_dram[NCH-1].u_dram.inject_key = key; g_dram[NCH-1].u_dram.inject_mask = mask; g_dram[NCH-1].u_dram.inject_armed = 1; end
    endcase
  endfunction

  function automatic void dram_refresh_checks(bit enable);
    if (enable) begin
      g_dram[0].u_dram.restart_refresh_check();
      g_dram[1].u_dram.restart_refresh_check();
      g_dram[2].u_dram.restart_refresh_check();
      g_dram[3].u_dram.restart_refresh_check();
      if (NCH > 4) g_dram[NCH-1].u_dram.restart_refresh_check();
    end
    g_dram[0].u_dram.check_refresh = enable;
    g_dram[1].u_dram.check_refresh = enable;
    g_dram[2].u_dram.check_refresh = enable;
    g_dram[3].u_dram.check_refresh = enable;
    if (NCH > 4) g_dram[NCH-1].u_dram.check_refresh = enable;
  endfunction

  function automatic bit all_refreshed();
    foreach (dram_refreshes[c]) if (dram_refreshes[c] == 0) return 0;
    return 1;
  endfunction

  function automatic void dram_clear_counts();
    g_dram[0].u_dram.clear_counts();
    g_dram[1].u_dram.clear_counts();
    g_dram[2].u_dram.clear_counts();
    g_dram[3].u_dram.clear_counts();
    if (NCH > 4) g_dram[NCH-1].u_dram.clear_counts();
  endfunction

  function automatic bit dram_undefined(int c, int key);
    case (c)
      0:       return g_dram[0].u_dram.is_undefined(key);
      1:       return g_dram[1].u_dram.is_undefined(key);
      2:       return g_dram[2].u_dram.is_undefined(key);
      3:       return g_dram[3].u_dram.is_undefined(key);
      default: return g_dram[NCH-1].u_dram.is_undefined(key);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Check bookkeeping
  // ------------------------------------------------------------------
  int passed = 0, failed = 0;
  int hits [string];
  int misses [string];

  function automatic void check(bit ok, string name, string detail = "");
    if (!hits.exists(name)) hits[name] = 0;
    if (ok) begin
      passed++;
      hits[name]++;
    end else begin
      failed++;
      misses[name] = misses.exists(name) ? misses[name] + 1 : 1;
      if (failed <= 20) $display("FAIL %s %s (t=%0t)", name, detail, $time);
    end
  endfunction

  // ------------------------------------------------------------------
  // Address map
  // ------------------------------------------------------------------
  // A channel field past the last channel folds back, as in mc_frontend
  function automatic int channel_of(int addr);
    int field = addr & ((1 << CH_W) - 1);
    return (field >= NCH) ? field - NCH : field;
  endfunction

  // The reference model keys every word by its folded address, because
  // two host addresses then name one DRAM word
  function automatic int location_of(int addr);
    return (addr & ~((1 << CH_W) - 1)) | channel_of(addr);
  endfunction

  function automatic int key_of(int addr);
    int col, bank, row;
    col  = (addr >> CH_W) & ((1 << COL_W) - 1);
    bank = (addr >> (CH_W + COL_W)) & ((1 << BANK_W) - 1);
    row  = addr >> (CH_W + COL_W + BANK_W);
    bank = bank ^ (row & ((1 << BANK_W) - 1));
    return (row << (BANK_W + COL_W)) | (bank << COL_W) | col;
  endfunction

  function automatic int log_address(int channel, logic [2:0] space, int index, int part);
    return (((int'(space) << (LOG_AW + 1)) | (index << 1) | part) << CH_W) | channel;
  endfunction

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------
  typedef logic [DATA_W-1:0] word_t;
  typedef word_t             word_set_t [$];

  typedef enum int {K_READ, K_FIRST, K_DROPPED, K_CORRECTED, K_UNCORR, K_LOG} kind_t;

  typedef struct {
    logic [1:0] op;
    int         addr;
    word_t      data;
    int         tag;
    kind_t      kind;
  } request_t;

  typedef struct {
    int        addr;
    int        seq;
    kind_t     kind;
    word_set_t expected;
    bit        unknown;
    bit        may_abort;
    bit        must_abort;
    bit        owed;
  } pending_t;

  word_set_t allowed [int];
  word_set_t window_before [int];
  word_set_t window_written [int];
  bit        unknown_addr [int];
  pending_t  pending [int];
  bit        tag_busy [NTAG];
  bit        answered [NTAG];
  word_t     log_data [int];
  logic [1:0] log_status [int];

  int accepted_count = 0;
  int reads_checked  = 0;
  int aborts_seen    = 0;

  // reads owed across the reset under test, and what became of them
  bit ctrl_watch = 0, div_aborts_watch = 0;
  int owed_total, owed_answered, kept_late, last_abort_tag;
  bit aborts_begun;
  int last_abort_seq [NCH];
  int dropped_reads, dropped_writes;
  int dropped_addr [$];

  // host response register contents when rst_ctrl_n fell
  bit         head_watch = 0;
  logic [TAG_W-1:0]  head_tag;
  word_t      head_data;
  logic [1:0] head_status;

  // clk_host edges since rst_ctrl_n last fell and last rose
  int ctrl_since_fall = 1000, ctrl_since_rise = 1000;

  function automatic word_set_t value_now(int addr);
    word_set_t set;
    if (allowed.exists(addr)) return allowed[addr];
    set.push_back('0);
    return set;
  endfunction

  function automatic bit in_set(word_t value, word_set_t set);
    foreach (set[i]) if (set[i] == value) return 1;
    return 0;
  endfunction

  // A request taken while rst_ctrl_n is low but before the clk_host
  // take-up edge is dropped, so a write never lands and a read aborts.
  function automatic void on_accept(request_t request, bit dropped);
    int addr = location_of(request.addr);
    accepted_count++;
    if (request.op == OP_WRITE) begin
      if (dropped) begin
        dropped_writes++;
        dropped_addr.push_back(request.addr);
        return;
      end
      if (!window_written.exists(addr)) window_before[addr] = value_now(addr);
      window_written[addr].push_back(request.data);
      allowed[addr] = '{request.data};
      if (unknown_addr.exists(addr)) unknown_addr.delete(addr);
    end else begin
      pending_t entry;
      entry.addr       = addr;
      entry.seq        = accepted_count;
      entry.kind       = request.kind;
      entry.expected   = value_now(addr);
      entry.unknown    = unknown_addr.exists(addr);
      entry.may_abort  = dropped;
      entry.must_abort = dropped;
      entry.owed       = dropped;
      if (dropped) begin
        dropped_reads++;
        owed_total++;
      end
      check(!pending.exists(request.tag), "tag unique at accept");
      pending[request.tag]  = entry;
      answered[request.tag] = 0;
    end
  endfunction

  function automatic void on_response(int tag, word_t data, logic [1:0] status);
    pending_t entry;
    if (head_watch) begin
      head_watch = 0;
      check(TAG_W'(tag) == head_tag && data == head_data && status == head_status,
            "response register kept across ctrl reset",
            $sformatf("tag %0d data %h status %0d, held tag %0d data %h status %0d",
                      tag, data, status, head_tag, head_data, head_status));
    end
    if (!pending.exists(tag)) begin
      if (answered[tag]) check(0, "no response delivered twice", $sformatf("tag %0d", tag));
      else               check(0, "response matches a pending read", $sformatf("tag %0d", tag));
      return;
    end
    check(1, "no response delivered twice");
    entry = pending[tag];
    pending.delete(tag);
    tag_busy[tag] = 0;
    answered[tag] = 1;

    // Past the clk_host take-up edge only the two entries of the
    // response register can still carry data, and they leave first.
    if (entry.owed) owed_answered++;
    if (entry.owed && ctrl_watch) begin
      if (status == ST_ABORT) begin
        check(tag > last_abort_tag, "aborts in ascending tag order",
              $sformatf("tag %0d after %0d", tag, last_abort_tag));
        last_abort_tag = tag;
        aborts_begun   = 1;
      end else if (ctrl_since_fall >= 4) begin
        kept_late++;
        check(kept_late <= 2, "kept responses at most two", $sformatf("tag %0d", tag));
        check(!aborts_begun, "kept responses ahead of aborts", $sformatf("tag %0d", tag));
      end
      if (entry.must_abort)
        check(status == ST_ABORT, "read taken in ctrl reset aborted",
              $sformatf("tag %0d status %0d", tag, status));
    end

    if (status == ST_ABORT) begin
      aborts_seen++;
      check(entry.may_abort, "abort only across a reset", $sformatf("tag %0d", tag));
      if (entry.kind == K_LOG) log_status[tag] = status;
      if (div_aborts_watch) begin
        int channel = channel_of(entry.addr);
        check(entry.seq > last_abort_seq[channel], "div aborts in command order",
              $sformatf("channel %0d tag %0d", channel, tag));
        last_abort_seq[channel] = entry.seq;
      end
      return;
    end

    case (entry.kind)
      K_LOG: begin
        log_data[tag]   = data;
        log_status[tag] = status;
      end
      K_CORRECTED: begin
        check(status == ST_CORRECTED, "single-bit error corrected", $sformatf("status %0d", status));
        check(in_set(data, entry.expected), "corrected data", $sformatf("got %h", data));
      end
      K_UNCORR:
        check(status == ST_UNCORR, "double-bit error flagged", $sformatf("status %0d", status));
      K_FIRST:
        check(status == ST_OK && in_set(data, entry.expected), "first access after reset",
              $sformatf("addr %h got %h status %0d", entry.addr, data, status));
      K_DROPPED:
        check(status == ST_OK && in_set(data, entry.expected), "write taken in ctrl reset lost",
              $sformatf("addr %h got %h expected %p status %0d", entry.addr, data, entry.expected, status));
      default:
        if (!entry.unknown) begin
          reads_checked++;
          check(status == ST_OK, "read status ok",
                $sformatf("addr %h status %0d", entry.addr, status));
          check(in_set(data, entry.expected), "read data",
                $sformatf("addr %h got %h expected %p", entry.addr, data, entry.expected));
        end
    endcase
  endfunction

  // Writes since the last drain may or may not have reached the DRAM
  // when a reset hits, so each of their addresses may hold any value
  // written since, or the one before. A read that still answers with
  // data across a clk_ctrl reset was executed before it, so it keeps
  // its own value, while after a clk_div reset it may run behind a
  // dropped write.
  function automatic void widen_window(bit may_abort, bit reads_follow);
    foreach (window_written[addr]) begin
      word_set_t set, written;
      set     = window_before[addr];
      written = window_written[addr];
      foreach (written[i]) set.push_back(written[i]);
      allowed[addr] = set;
    end
    foreach (pending[tag]) begin
      if (reads_follow) pending[tag].expected = value_now(pending[tag].addr);
      if (may_abort) begin
        pending[tag].may_abort = 1;
        pending[tag].owed      = 1;
        owed_total++;
      end
    end
  endfunction

  function automatic void clear_window();
    window_before.delete();
    window_written.delete();
  endfunction

  // ------------------------------------------------------------------
  // Host driver, clk_host
  // ------------------------------------------------------------------
  request_t send_queue [$];
  request_t current;
  bit       accepted_last = 0;
  bit       flush_driver  = 0;
  int       rsp_ready_percent = 80;
  bit       rsp_stall = 0;
  int       port_violations = 0;
  int       bus_violations  = 0;

  // The port may take requests until the clk_host take-up edge of
  // rst_ctrl_n, the third edge after the fall at the latest, and sees
  // the release no earlier than the second edge after the rise.
  bit port_shut;
  int shut_edges = 0, shut_ready = 0;
  bit reopen_watch = 0;
  int owed_now, last_taken_edge;

  always @(negedge rst_ctrl_n) ctrl_since_fall = 0;
  always @(posedge rst_ctrl_n) ctrl_since_rise = 0;

  longint host_edge_time;

  always @(posedge clk_host_i) begin
    host_edge_time = $time;
    if (ctrl_since_fall < 1000) ctrl_since_fall++;
    if (ctrl_since_rise < 1000) ctrl_since_rise++;
    port_shut = por_n && rst_host_n &&
                (rst_ctrl_n ? ctrl_since_rise <= 2 : ctrl_since_fall >= 4);
    if (port_shut) begin
      shut_edges++;
      if (host_req_ready) shut_ready++;
    end

    accepted_last = host_req_valid && host_req_ready;
    if (accepted_last) begin
      if (!rst_host_n || !por_n || port_shut) port_violations++;
      if (reopen_watch && rst_ctrl_n) begin
        owed_now = 0;
        foreach (pending[tag]) if (pending[tag].owed) owed_now++;
        check(owed_now <= 2, "port reopens after the aborts", $sformatf("%0d still owed", owed_now));
        reopen_watch = 0;
      end
      if (!rst_ctrl_n) last_taken_edge = ctrl_since_fall;
      on_accept(current, !rst_ctrl_n);
    end
    if (host_rsp_valid && host_rsp_ready) begin
      if (!rst_host_n || !por_n) port_violations++;
      on_response(int'(host_rsp_tag), host_rsp_data, host_rsp_status);
    end
  end

  always @(negedge clk_host_i) begin
    if (flush_driver) begin
      host_req_valid <= 0;
      accepted_last   = 0;
    end else if (!host_req_valid || accepted_last) begin
      if (send_queue.size() > 0) begin
        current = send_queue.pop_front();
        host_req_valid <= 1;
        host_req_op    <= current.op;
        host_req_addr  <= HADDR_W'(current.addr);
        host_req_data  <= current.data;
        host_req_tag   <= TAG_W'(current.tag);
      end else
        host_req_valid <= 0;
    end
    host_rsp_ready <= !rsp_stall && ($urandom_range(0, 99) < rsp_ready_percent);
  end

  // responses the frontend still has to drop after a host reset
  int discard_total, discard_at_reset, pending_at_reset;

  always @(posedge clk_ctrl_i) begin
    discard_total = 0;
    for (int c = 0; c < NCH; c++) discard_total += int'(u_chip.u_fe.discard[c]);
  end

  // Resets move at any time, so a monitor judges a clock edge only if
  // the reset was already asserted at the falling edge before it.
  bit ctrl_reset_before, div_reset_before;

  always @(negedge u_chip.clk_ctrl) ctrl_reset_before = !rst_ctrl_n || !por_n;
  always @(negedge u_chip.clk_div)  div_reset_before  = !rst_div_n || !por_n;

  // every ready between partitions low while clk_ctrl is in reset
  always @(posedge u_chip.clk_ctrl)
    if (ctrl_reset_before && (!rst_ctrl_n || !por_n))
      if (u_chip.cmd_ready != 0 || u_chip.wr_ready != 0 || u_chip.log_ready != 0 ||
          u_chip.rsp_ready != 0 || u_chip.code_ready != 0 || u_chip.rd_ready != 0) begin
        bus_violations++;
        $display("ready in reset at %0t: cmd %b wr %b log %b rsp %b code %b rd %b", $time,
                 u_chip.cmd_ready, u_chip.wr_ready, u_chip.log_ready, u_chip.rsp_ready,
                 u_chip.code_ready, u_chip.rd_ready);
      end

  // DRAM pins idle while clk_div is in reset, then PREA comes first.
  // The command window is empty from the clk_div take-up edge of
  // rst_ctrl_n, so from the fourth clk_div edge after the fall only
  // refresh may reach the pins.
  bit [NCH-1:0] expect_prea = '0;
  int           dram_violations = 0;
  int           window_violations = 0;
  int           div_since_ctrl_fall = 1000;

  longint       ctrl_fall_time;
  string        first_window_violation = "";

  always @(negedge rst_ctrl_n) begin
    div_since_ctrl_fall = 0;
    ctrl_fall_time      = $time;
  end

  always @(posedge u_chip.clk_div) begin
    if (div_since_ctrl_fall < 1000) div_since_ctrl_fall++;
    for (int c = 0; c < NCH; c++) begin
      if (div_reset_before && (!rst_div_n || !por_n) && dram_cmd[c] != DC_NOP) dram_violations++;
      if (por_n && !rst_ctrl_n && div_since_ctrl_fall >= 4 &&
          dram_cmd[c] inside {DC_ACT, DC_RD, DC_WR}) begin
        if (first_window_violation == "")
          first_window_violation = $sformatf("command %0d on channel %0d at clk_div edge %0d after the fall at %0t",
                                             dram_cmd[c], c, div_since_ctrl_fall, ctrl_fall_time);
        window_violations++;
      end
      if (expect_prea[c] && rst_div_n && dram_cmd[c] != DC_NOP) begin
        check(dram_cmd[c] == DC_PREA, "PREA first after clk_div reset", $sformatf("cmd %0d", dram_cmd[c]));
        expect_prea[c] = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------
  int pool [$];
  int golden [$];
  word_t golden_value [int];
  bit pause_traffic = 0;

  task automatic wait_host(int cycles);
    repeat (cycles) @(posedge clk_host_i);
  endtask

  // Tags are handed out in turn, so that a freed tag rests as long as
  // possible and a late second response for it stands out.
  int next_tag = 0;

  task automatic get_tag(output int tag);
    longint start;
    start = $time;
    forever begin
      for (int n = 0; n < NTAG; n++) begin
        int t = (next_tag + n) % NTAG;
        if (!tag_busy[t]) begin
          tag_busy[t] = 1;
          tag         = t;
          next_tag    = (t + 1) % NTAG;
          return;
        end
      end
      @(posedge clk_host_i);
      if ($time - start > TIMEOUT_PS) begin
        check(0, "tag available", "no tag freed");
        finish_run();
      end
    end
  endtask

  task automatic send_write(int addr, word_t data);
    request_t request;
    request.op   = OP_WRITE;
    request.addr = addr;
    request.data = data;
    request.tag  = 0;
    request.kind = K_READ;
    send_queue.push_back(request);
  endtask

  task automatic send_read(int addr, kind_t kind = K_READ, bit at_front = 0);
    request_t request;
    int tag;
    get_tag(tag);
    request.op   = 2'd0;
    request.addr = addr;
    request.data = '0;
    request.tag  = tag;
    request.kind = kind;
    if (at_front) send_queue.push_front(request);
    else          send_queue.push_back(request);
  endtask

  task automatic wait_idle(string what);
    longint start;
    start = $time;
    while (send_queue.size() != 0 || host_req_valid || pending.size() != 0) begin
      @(posedge clk_host_i);
      if ($time - start > TIMEOUT_PS) begin
        check(0, "traffic drains", $sformatf("%s: %0d pending", what, pending.size()));
        finish_run();
      end
    end
    check(1, "traffic drains");
  endtask

  // a read per channel orders every earlier write before it
  task automatic drain(string what);
    for (int c = 0; c < NCH; c++) send_read(golden[2*c]);
    wait_idle(what);
    clear_window();
  endtask

  task automatic traffic(int count);
    for (int i = 0; i < count; i++) begin
      int addr;
      while (pause_traffic || send_queue.size() > 6) @(posedge clk_host_i);
      addr = ($urandom_range(0, 9) == 0) ? int'($urandom_range(0, (1 << HADDR_W) - 1))
                                         : pool[$urandom_range(0, pool.size() - 1)];
      if (golden_value.exists(location_of(addr))) addr = pool[0];
      if ($urandom_range(0, 99) < 45) send_write(addr, word_t'($urandom));
      else                            send_read(addr);
    end
  endtask

  task automatic log_read(int channel, logic [2:0] space, int index, int part, output word_t value);
    int tag;
    longint start;
    request_t request;
    get_tag(tag);
    request.op   = 2'd2;
    request.addr = log_address(channel, space, index, part);
    request.data = '0;
    request.tag  = tag;
    request.kind = K_LOG;
    if (log_data.exists(tag)) log_data.delete(tag);
    send_queue.push_back(request);
    start = $time;
    while (!log_data.exists(tag)) begin
      @(posedge clk_host_i);
      if ($time - start > TIMEOUT_PS) begin
        check(0, "log read answers");
        finish_run();
      end
    end
    check(log_status[tag] == ST_OK, "log read answers");
    value = log_data[tag];
  endtask

  // ------------------------------------------------------------------
  // Power-on and mode
  // ------------------------------------------------------------------
  task automatic power_on(bit bypass);
    // from 1 to 0, so that every asynchronous reset sees an edge
    por_n      = 1;
    rst_ctrl_n = 1;
    rst_div_n  = 1;
    rst_host_n = 1;
    #1;
    por_n      = 0;
    rst_ctrl_n = 0;
    rst_div_n  = 0;
    rst_host_n = 0;
    flush_driver = 1;
    send_queue.delete();
    pending.delete();
    for (int t = 0; t < NTAG; t++) tag_busy[t] = 0;
    dram_refresh_checks(0);
    #20_000;
    bypass_en = bypass;
    #20_000;
    flush_driver = 0;
    #3_100 por_n = 1;
    #1_700 rst_ctrl_n = 1;
    #900   rst_div_n  = 1;
    #1_300 rst_host_n = 1;
    expect_prea = '1;
    wait_host(10);
    dram_clear_counts();
    dram_refresh_checks(1);
  endtask

  // clk_div runs at half clk_ctrl, and div_phase matches it
  task automatic check_clocks(bit bypass);
    int rises, phase_ok;
    realtime first, last;
    rises    = 0;
    phase_ok = 1;
    repeat (41) begin
      @(posedge u_chip.clk_div);
      if (rises == 0) first = $realtime;
      last = $realtime;
      rises++;
    end
    check(int'((last - first) / 40.0) == (bypass ? 4 * BYP_HALF : 4 * CTRL_HALF),
          "clk_div period", $sformatf("%0.1f ps", (last - first) / 40.0));
    repeat (20) begin
      @(posedge dev_clk);
      if (div_phase != u_chip.u_fe.clk_div_reg) phase_ok = 0;
    end
    check(phase_ok == 1, "div_phase follows clk_div");
  endtask

  // ------------------------------------------------------------------
  // Reset of one domain in mid-traffic
  // ------------------------------------------------------------------
  // A clk_ctrl reset falls at a random moment, in the half clk_host
  // cycle before an edge that takes a read or a write, so that a
  // request taken ahead of the take-up edge is seen in every run, or
  // with the response register full.
  typedef enum int {AT_RANDOM, AT_READ, AT_WRITE, AT_FULL} moment_t;

  task automatic wait_port(moment_t moment);
    repeat (4000) begin
      @(negedge clk_host_i);
      #1;
      if (host_req_valid && host_req_ready && (current.op == OP_WRITE) == (moment == AT_WRITE) &&
          (moment != AT_READ || host_rsp_valid))
        return;
    end
    $display("no %s at the port to start the reset on", moment.name());
  endtask

  task automatic reset_test(string domain, moment_t moment = AT_RANDOM);
    int start_accepts, first_addr, fall_phase;
    int violations_before, bus_before, dram_before, aborts_before;
    int shut_edges_before, shut_ready_before, window_violations_before;
    bit ready_low_in_reset;
    bit undefined_before [int];
    string held;

    start_accepts            = accepted_count;
    violations_before        = port_violations;
    bus_before               = bus_violations;
    dram_before              = dram_violations;
    aborts_before            = aborts_seen;
    shut_edges_before        = shut_edges;
    shut_ready_before        = shut_ready;
    window_violations_before = window_violations;
    first_addr               = golden[2 * $urandom_range(0, NCH - 1)];

    fork
      traffic((MINI != 0) ? 250 : 400);
      begin
        wait (accepted_count >= start_accepts + 60);
        // Responses are held from well before the fall until after the
        // reset, so that the response register is full at the fall and
        // the port must wait for the aborts behind it.
        if (moment == AT_FULL) begin
          rsp_stall = 1;
          wait_host(40);
        end
        if (moment == AT_RANDOM || moment == AT_FULL)
          #(1 + $urandom_range(0, 2 * HOST_HALF - 2));
        else begin
          wait_port(moment);
          #(1 + $urandom_range(0, HOST_HALF - 4));
        end
        fall_phase         = int'($time - host_edge_time);
        ready_low_in_reset = 1;
        pending_at_reset   = pending.size();
        owed_total         = 0;
        owed_answered      = 0;
        dropped_reads      = 0;
        dropped_writes     = 0;
        dropped_addr.delete();
        last_taken_edge    = 0;
        first_window_violation = "";

        case (domain)
          "host": begin
            rst_host_n   = 0;
            flush_driver = 1;
            send_queue.delete();
            pending.delete();
            for (int t = 0; t < NTAG; t++) tag_busy[t] = 0;
            widen_window(0, 0);
          end
          "ctrl": begin
            rst_ctrl_n     = 0;
            kept_late      = 0;
            last_abort_tag = -1;
            aborts_begun   = 0;
            widen_window(1, 0);
            ctrl_watch     = 1;
            reopen_watch   = 1;
            head_watch     = host_rsp_valid;
            held           = host_rsp_valid ? "a response held" : "no response held";
            head_tag       = host_rsp_tag;
            head_data      = host_rsp_data;
            head_status    = host_rsp_status;
            if (moment == AT_READ) begin
              host_rsp_ready = 0;
              rsp_stall      = 1;
            end
            foreach (window_written[addr])
              undefined_before[addr] = dram_undefined(channel_of(addr), key_of(addr));
          end
          default: begin
            rst_div_n = 0;
            widen_window(1, 1);
            div_aborts_watch = 1;
            foreach (last_abort_seq[c]) last_abort_seq[c] = 0;
            dram_refresh_checks(0);
          end
        endcase

        repeat (12) begin
          @(posedge clk_host_i);
          if (domain == "host" && (host_req_ready || host_rsp_valid)) ready_low_in_reset = 0;
        end
        discard_at_reset = discard_total;
        pause_traffic = 1;
        if (domain == "host") send_queue.delete();
        flush_driver = 0;

        // The first access waits at the port as the host or clk_ctrl
        // reset ends. For clk_div it is sent as that reset ends.
        if (domain == "div") begin
          #(1 + $urandom_range(0, 2 * HOST_HALF - 2));
          rst_div_n   = 1;
          expect_prea = '1;
          @(negedge clk_host_i);
        end
        if (!rsp_stall) send_read(first_addr, K_FIRST, 1);
        wait_host(2);
        #(1 + $urandom_range(0, 2 * HOST_HALF - 2));
        if (domain == "host") rst_host_n = 1;
        if (domain == "ctrl") rst_ctrl_n = 1;

        // Held responses keep every tag busy, so the first access is
        // sent once they move, and still finds the port closed.
        if (rsp_stall) begin
          wait_host(4);
          rsp_stall = 0;
          send_read(first_addr, K_FIRST, 1);
        end

        // words cut short on the DRAM pins are no longer known
        if (domain == "div")
          foreach (window_written[addr])
            if (dram_undefined(channel_of(addr), key_of(addr))) begin
              unknown_addr[addr] = 1;
              foreach (pending[tag])
                if (pending[tag].addr == addr) pending[tag].unknown = 1;
            end

        // bursts on the pins complete, and dropped writes are read back
        if (domain == "ctrl") begin
          foreach (undefined_before[addr])
            check(undefined_before[addr] || !dram_undefined(channel_of(addr), key_of(addr)),
                  "write bursts complete across ctrl reset", $sformatf("addr %h", addr));
          foreach (dropped_addr[i]) send_read(dropped_addr[i], K_DROPPED);
        end

        if (domain == "host")
          check(ready_low_in_reset, "port closed during host reset");
        pause_traffic = 0;
      end
    join

    // every read owed across the reset is answered before the drain
    if (domain != "host") begin
      longint start = $time;
      while (owed_answered < owed_total && $time - start <= TIMEOUT_PS) @(posedge clk_host_i);
      check(owed_answered == owed_total, "each owed read answered",
            $sformatf("%0d of %0d", owed_answered, owed_total));
    end
    drain({domain, " reset"});
    if (domain == "ctrl")
      $display("ctrl reset: fall %0d ps after a clk_host edge, %0d reads and %0d writes taken before take-up (last at edge %0d), %s, %0d kept, %0d of %0d owed reads aborted",
               fall_phase, dropped_reads, dropped_writes, last_taken_edge, held,
               kept_late, aborts_seen - aborts_before, owed_total);
    else
      $display("%s reset: fall %0d ps after a clk_host edge, %0d reads pending, %0d responses to drop, %0d reads aborted",
               domain, fall_phase, pending_at_reset, discard_at_reset, aborts_seen - aborts_before);
    check(port_violations == violations_before, {"no host transfer in reset, ", domain});
    check(bus_violations == bus_before, {"partition ports closed in reset, ", domain});
    check(dram_violations == dram_before, {"DRAM pins idle in reset, ", domain});
    if (domain == "ctrl") begin
      check(shut_ready == shut_ready_before && shut_edges > shut_edges_before, "port closed during ctrl reset",
            $sformatf("ready high at %0d of %0d edges", shut_ready - shut_ready_before, shut_edges - shut_edges_before));
      check(window_violations == window_violations_before, "DRAM commands stop at the clk_div take-up",
            first_window_violation);
      check(!reopen_watch, "port reopens after the aborts", "no request taken after the reset");
      ctrl_watch   = 0;
      reopen_watch = 0;
      head_watch   = 0;
    end
    if (domain == "div") begin
      div_aborts_watch = 0;
      dram_refresh_checks(1);
    end
  endtask

  // ------------------------------------------------------------------
  // ECC: injected errors, log and counters
  // ------------------------------------------------------------------
  // Counters are read before, after two single-bit errors on one word,
  // and after a double-bit error on it.
  typedef enum int {Q_CORRECTED, Q_UNCORR, Q_BANK, Q_BANK_UNCORR, Q_LANE, Q_POINTER, Q_COUNT} query_t;

  task automatic ecc_test();
    int channel, addr, key, bit_a, bit_b, bank, entry;
    word_t counter [3][Q_COUNT];
    logic [2:0] space [Q_COUNT];
    int index [Q_COUNT], part [Q_COUNT];
    word_t low, high;
    logic [2*DATA_W-1:0] record;
    bit found;

    channel = $urandom_range(0, NCH - 1);
    addr    = golden[2*channel + 1];
    key     = key_of(addr);
    bank    = (key >> COL_W) & ((1 << BANK_W) - 1);
    bit_a   = $urandom_range(1, CODE_W - 1);
    bit_b   = (bit_a == 1) ? 2 : 1;

    space = '{LOG_TOTALS, LOG_TOTALS, LOG_BANK, LOG_BANK, LOG_LANE, LOG_TOTALS};
    index = '{0, 1, bank, bank, bit_a, 2};
    part  = '{0, 0, 0, 1, 0, 0};

    for (int round = 0; round < 3; round++) begin
      for (int q = 0; q < Q_COUNT; q++)
        log_read(channel, space[q], index[q], part[q], counter[round][q]);

      // newest log entry
      if (round > 0) begin
        entry = (int'(counter[round][Q_POINTER]) - 1) & (LOG_DEPTH - 1);
        for (int half = 0; half < 2; half++) begin
          log_read(channel, LOG_ENTRY, entry, half, low);
          record[half*DATA_W +: DATA_W] = low;
        end
        check(record[LOCAL_W-1:0] == LOCAL_W'(key), "log entry address",
              $sformatf("%h vs %h", record[LOCAL_W-1:0], key));
        check(record[LOCAL_W + CHECK_W] == (round == 2), "log entry class");
        if (round == 1) check(record[LOCAL_W +: CHECK_W] == CHECK_W'(bit_a), "log entry syndrome");
      end

      if (round == 1) begin
        check(counter[1][Q_CORRECTED] == counter[0][Q_CORRECTED] + 2, "corrected total counts");
        check(counter[1][Q_BANK] == counter[0][Q_BANK] + 2, "bank corrected counter");
        check(counter[1][Q_LANE] == counter[0][Q_LANE] + 2, "lane counter");

        found = 0;
        for (int e = 0; e < ((MINI != 0) ? 2 : 16); e++) begin
          for (int half = 0; half < 2; half++) begin
            log_read(channel, LOG_REPEAT, e, half, high);
            record[half*DATA_W +: DATA_W] = high;
          end
          if (record[LOCAL_W-1:0] == LOCAL_W'(key) && record[LOCAL_W +: 4] != 0) begin
            found = 1;
            check(record[LOCAL_W +: 4] >= 2, "repeat tracker counts");
          end
        end
        check(found, "repeat tracker holds the address");
      end

      if (round == 2) begin
        check(counter[2][Q_UNCORR] == counter[1][Q_UNCORR] + 1, "uncorrectable total counts");
        check(counter[2][Q_BANK_UNCORR] == counter[1][Q_BANK_UNCORR] + 1, "bank uncorrectable counter");
      end

      // two single-bit errors, then one double-bit error, then a clean read
      for (int n = 0; n < ((round == 0) ? 2 : 1); n++) begin
        if (round < 2)
          dram_arm(channel, key, (round == 0) ? (CODE_W'(1) << bit_a)
                                              : ((CODE_W'(1) << bit_a) | (CODE_W'(1) << bit_b)));
        send_read(addr, (round == 0) ? K_CORRECTED : (round == 1) ? K_UNCORR : K_READ);
        wait_idle("injected error");
        @(posedge clk_ctrl_i);
        if (round < 2) check(dram_armed[channel] == 0, "error injected");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // One mode
  // ------------------------------------------------------------------
  task automatic run_mode(bit bypass);
    power_on(bypass);
    check_clocks(bypass);

    // traffic, a reset of each domain alone, ECC, traffic again
    for (int step = 0; step < 9; step++)
      case (step)
        0, 8: begin
          if (!bypass && step == 0)
            foreach (golden[i]) send_write(golden[i], golden_value[golden[i]]);
          foreach (golden[i]) if (i % 2 == 0) send_read(golden[i]);
          traffic((MINI != 0) ? 300 : 450);
          drain("traffic");
        end
        1:       reset_test("host");
        2:       reset_test("ctrl");
        3:       reset_test("ctrl", AT_READ);
        4:       reset_test("ctrl", AT_WRITE);
        5:       reset_test("ctrl", AT_FULL);
        6:       reset_test("div");
        default: ecc_test();
      endcase

    // a short mode may end before the first refresh after a clk_div reset
    for (int n = 0; n < 2 * T_REFI && !all_refreshed(); n++) @(posedge u_chip.clk_div);

    for (int c = 0; c < NCH; c++) begin
      check(dram_errors[c] == 0, "DRAM protocol clean", $sformatf("channel %0d", c));
      check(dram_refreshes[c] > 0, "refresh seen", $sformatf("channel %0d", c));
      check(dram_commands[c] > 50, "channel carried traffic", $sformatf("channel %0d", c));
    end
    $display("mode bypass=%0d done at %0t: %0d accepted, %0d reads checked, %0d aborts",
             bypass, $time, accepted_count, reads_checked, aborts_seen);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  string required [$] = '{
    "clk_div period", "div_phase follows clk_div", "read data", "read status ok", "traffic drains",
    "port closed during host reset", "port closed during ctrl reset",
    "no host transfer in reset, host", "no host transfer in reset, ctrl",
    "partition ports closed in reset, ctrl", "DRAM pins idle in reset, div",
    "PREA first after clk_div reset", "abort only across a reset", "first access after reset",
    "read taken in ctrl reset aborted", "write taken in ctrl reset lost",
    "response register kept across ctrl reset", "kept responses at most two",
    "kept responses ahead of aborts", "aborts in ascending tag order", "port reopens after the aborts",
    "each owed read answered", "no response delivered twice", "div aborts in command order",
    "DRAM commands stop at the clk_div take-up", "write bursts complete across ctrl reset",
    "single-bit error corrected", "corrected data", "double-bit error flagged", "error injected",
    "corrected total counts", "uncorrectable total counts", "bank corrected counter",
    "bank uncorrectable counter", "lane counter", "log entry address", "log entry syndrome",
    "log entry class", "repeat tracker holds the address",
    "repeat tracker counts", "DRAM protocol clean", "refresh seen", "channel carried traffic",
    "div_phase marks clk_div edges"
  };

  task automatic finish_run();
    foreach (required[i])
      if (!hits.exists(required[i]) || hits[required[i]] == 0) begin
        failed++;
        $display("FAIL check never passed: %s", required[i]);
      end
    foreach (hits[name])
      if (misses.exists(name)) $display("  %6d  %s, failed %0d", hits[name], name, misses[name]);
      else                     $display("  %6d  %s", hits[name], name);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    // golden words, two per channel, never rewritten by traffic
    for (int c = 0; c < NCH; c++)
      for (int n = 0; n < 2; n++) golden.push_back(int'($urandom_range(0, (1 << HADDR_W) - 1) & ~((1 << CH_W) - 1)) | c);
    // a small pool so that reads hit recent writes and rows conflict
    for (int i = 0; i < 48; i++) begin
      int addr;
      addr = int'($urandom_range(0, (1 << HADDR_W) - 1));
      if (i % 3 == 1) addr = pool[i-1] ^ (1 << (CH_W + COL_W + BANK_W));
      pool.push_back(addr);
    end

    foreach (golden[i]) golden_value[golden[i]] = word_t'($urandom);
    foreach (pool[i]) if (golden_value.exists(location_of(pool[i]))) pool[i] = pool[0];
    for (int mode = 0; mode < 2; mode++) run_mode(mode[0]);
    finish_run();
  end

  initial begin
    #2ms;
    check(0, "simulation finishes in time");
    finish_run();
  end

endmodule

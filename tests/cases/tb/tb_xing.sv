// ====================================================================
// tb_xing.sv        Unit testbench for the crossing FIFO
// ====================================================================
`timescale 1ps/1ps

module tb_xing;

  parameter int DEPTH = 4;

  localparam int WIDTH = 32;

  // clock half periods in ps, all even so that the resets, which move
  // at odd times, never meet a clock edge
  localparam int CTRL_HALF = 500;
  localparam int HOST_HALF = 628;

  // recovery bounds in cycles of the slower clock
  localparam int RESTART_CYCLES = 16;
  localparam int ARRIVAL_CYCLES = 6;

  localparam logic [1:0] S_RUN   = 2'b00;
  localparam logic [1:0] S_BLOCK = 2'b01;
  localparam logic [1:0] S_CLEAR = 2'b11;
  localparam logic [1:0] S_READY = 2'b10;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  // +clocks= names the write clock, then the read clock
  string  clocks = "ctrl_host";
  int     pair = 0;
  int     episodes = 400;
  longint slow_period;

  logic por_n = 1;
  logic clk_ctrl = 0, clk_host = 0, clk_div = 0;

  always #(CTRL_HALF) clk_ctrl = ~clk_ctrl;

  initial begin
    #138;
    forever #(HOST_HALF) clk_host = ~clk_host;
  end

  // clk_div is made the way the frontend makes it, held low by por_n
  always_ff @(posedge clk_ctrl or negedge por_n)
    if (!por_n) clk_div <= 1'b0;
    else        clk_div <= ~clk_div;

  wire wr_clk = (pair == 1) ? clk_host : (pair == 3) ? clk_div : clk_ctrl;
  wire rd_clk = (pair == 0) ? clk_host : (pair == 2) ? clk_div : clk_ctrl;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic wr_pad_n = 1, rd_pad_n = 1;
  logic wr_rst_n, rd_rst_n, wr_peer_rst_n, rd_peer_rst_n;

  mc_reset_sync u_wr_rst_sync (
    .clk       (wr_clk),
    .rst_in_n  (wr_pad_n & por_n),
    .rst_out_n (wr_rst_n)
  );

  mc_reset_sync u_rd_rst_sync (
    .clk       (rd_clk),
    .rst_in_n  (rd_pad_n & por_n),
    .rst_out_n (rd_rst_n)
  );

  mc_bit_sync #(.STAGES(2)) u_rd_rst_at_wr (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .in_bits  (rd_pad_n),
    .out_bits (wr_peer_rst_n),
    .all_zero ()
  );

  mc_bit_sync #(.STAGES(2)) u_wr_rst_at_rd (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .in_bits  (wr_pad_n),
    .out_bits (rd_peer_rst_n),
    .all_zero ()
  );

  // ------------------------------------------------------------------
  // FIFO under test
  // ------------------------------------------------------------------
  logic             wr_valid = 0, wr_ready, wr_live;
  logic [WIDTH-1:0] wr_data = '0;
  logic             rd_valid, rd_ready = 0, rd_live;
  logic [WIDTH-1:0] rd_data;

  mc_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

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

  function automatic string state_name(logic [1:0] state);
    case (state)
      S_RUN:   return "RUN";
      S_BLOCK: return "BLOCK";
      S_CLEAR: return "CLEAR";
      S_READY: return "READY";
      default: return "X";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Reset history
  // ------------------------------------------------------------------
  // For every pad fall, the count of write and read clock edges seen
  // before it. Falls are kept in time order, so both columns rise.
  int wr_edges = 0, rd_edges = 0;
  int fall_wr [$];
  int fall_rd [$];

  function automatic void note_fall();
    fall_wr.push_back(wr_edges);
    fall_rd.push_back(rd_edges);
  endfunction

  always @(negedge wr_pad_n) if (por_n) note_fall();
  always @(negedge rd_pad_n) if (por_n) note_fall();

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------
  // Items are numbered in the order they are offered, and an offered
  // item stays on the port until it is taken, through any reset.
  int     wr_percent = 70, rd_percent = 70;
  int     write_edge [$];
  longint write_time [$];
  bit     wr_took = 0;
  int     next_item = 0;

  always @(posedge wr_clk) begin
    wr_edges++;
    wr_took = wr_valid && wr_ready;
    if (wr_took) begin
      check(wr_rst_n, "no write in own reset");
      check(wr_peer_rst_n, "no write while the read reset is taken");
      check(dut.u_wr_end.state == S_RUN, "write end transfers only in RUN",
            state_name(dut.u_wr_end.state));
      write_edge.push_back(wr_edges);
      write_time.push_back($time);
    end
  end

  always @(negedge wr_clk) begin
    if (!wr_valid || wr_took) begin
      if ($urandom_range(0, 99) < wr_percent) begin
        wr_valid <= 1;
        wr_data  <= WIDTH'(next_item);
        next_item++;
      end else
        wr_valid <= 0;
    end
    wr_took = 0;
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  int last_read = -1;
  int reads = 0, reads_after_fall = 0, items_dropped = 0;

  // Latest fall at least four read edges old, by which time the read
  // end has left RUN. No item written up to three write edges after
  // that fall may be read any more.
  function automatic int old_fall();
    for (int f = fall_rd.size() - 1; f >= 0; f--)
      if (fall_rd[f] + 4 <= rd_edges) return f;
    return -1;
  endfunction

  // Latest fall before the given write edge
  function automatic int fall_before(int edge_index);
    for (int f = fall_wr.size() - 1; f >= 0; f--)
      if (fall_wr[f] < edge_index) return f;
    return -1;
  endfunction

  // the item whose arrival at the read port is timed
  int     watch_item = -1;
  longint watch_seen = 0;

  always @(posedge rd_clk) begin
    rd_edges++;
    if (rd_valid && int'(rd_data) == watch_item && watch_seen == 0) watch_seen = $time;
    if (rd_valid && rd_ready) begin
      int item, f;
      item = int'(rd_data);
      reads++;
      check(rd_rst_n, "no read in own reset");
      check(rd_peer_rst_n, "no read while the write reset is taken");
      check(dut.u_rd_end.state == S_RUN, "read end transfers only in RUN",
            state_name(dut.u_rd_end.state));
      check(item >= 0 && item < write_edge.size(), "item was written", $sformatf("item %0d", item));
      check(item > last_read, "items in order, each at most once",
            $sformatf("item %0d after %0d", item, last_read));

      if (item >= 0 && item < write_edge.size() && item > last_read) begin
        // a skipped item must have been written no later than three
        // write edges after a fall that came before this item
        if (item > last_read + 1) begin
          f = fall_before(write_edge[item]);
          check(f >= 0 && fall_wr[f] + 3 >= write_edge[item - 1], "no item lost outside a reset",
                $sformatf("items %0d to %0d missing before %0d", last_read + 1, item - 1, item));
          items_dropped += item - last_read - 1;
        end
        f = old_fall();
        check(f < 0 || write_edge[item] > fall_wr[f] + 3, "no item from before a reset read after it",
              $sformatf("item %0d written at edge %0d, fall after write edge %0d", item, write_edge[item],
                        (f < 0) ? 0 : fall_wr[f]));
        if (fall_rd.size() > 0 && fall_rd[fall_rd.size() - 1] + 4 > rd_edges &&
            write_edge[item] <= fall_wr[fall_wr.size() - 1])
          reads_after_fall++;
        last_read = item;
      end
    end
  end

  always @(negedge rd_clk) rd_ready <= ($urandom_range(0, 99) < rd_percent);

  // ------------------------------------------------------------------
  // End states
  // ------------------------------------------------------------------
  // Index 0 is the write end and 1 the read end. Each end is watched
  // against the state table, with the other end seen through a model
  // of the two-stage state synchronizer of its own clock.
  wire [1:0] end_state [2];
  wire       end_clk [2];
  wire       end_rst_n [2];
  wire       end_peer_rst_n [2];
  string     end_name [2] = '{"write end", "read end"};

  assign end_state[0]      = dut.u_wr_end.state;
  assign end_state[1]      = dut.u_rd_end.state;
  assign end_clk[0]        = wr_clk;
  assign end_clk[1]        = rd_clk;
  assign end_rst_n[0]      = wr_rst_n;
  assign end_rst_n[1]      = rd_rst_n;
  assign end_peer_rst_n[0] = wr_peer_rst_n;
  assign end_peer_rst_n[1] = rd_peer_rst_n;

  int arrows [2][string];
  bit powered = 0;

  for (genvar e = 0; e < 2; e++) begin : g_end
    logic [1:0] last_state;
    logic [1:0] seen_first, seen;
    int         seen_age;
    logic [1:0] expect_low, expect_high;
    bit         judge = 0;
    int         edges_since_por = 0;

    always @(posedge end_clk[e] or negedge por_n)
      if (!por_n) edges_since_por <= 0;
      else        edges_since_por <= edges_since_por + 1;

    // The async reset is judged one ps after it arrives. No clock edge
    // can undo it within the three cycles that a pad stays low.
    always @(negedge end_rst_n[e])
      if (por_n) begin
        #1;
        check(end_state[e] == S_BLOCK, {end_name[e], " in BLOCK at once on its own reset"},
              state_name(end_state[e]));
      end

    // arrows of the table, and BLOCK at once on the own reset
    always @(end_state[e]) begin
      if (por_n && powered && last_state !== end_state[e] && !$isunknown({last_state, end_state[e]})) begin
        string arrow;
        bit    own_reset, on_table;
        arrow     = {state_name(last_state), " to ", state_name(end_state[e])};
        own_reset = !end_rst_n[e] && end_state[e] == S_BLOCK;
        on_table  = (last_state == S_RUN   && end_state[e] == S_BLOCK) ||
                    (last_state == S_BLOCK && end_state[e] == S_CLEAR) ||
                    (last_state == S_CLEAR && end_state[e] == S_READY) ||
                    (last_state == S_READY && end_state[e] == S_CLEAR) ||
                    (last_state == S_READY && end_state[e] == S_RUN);
        check(own_reset || on_table, {end_name[e], " moves along the table"}, arrow);
        check(own_reset || $countones(last_state ^ end_state[e]) == 1,
              {end_name[e], " changes one bit at a time"}, arrow);
        if (own_reset) arrow = {arrow, " in reset"};
        if (!arrows[e].exists(arrow)) arrows[e][arrow] = 0;
        arrows[e][arrow]++;
      end
      last_state = end_state[e];
    end

    always @(posedge end_clk[e] or negedge end_rst_n[e])
      if (!end_rst_n[e]) begin
        seen_first <= 'x;
        seen       <= 'x;
        seen_age   <= 0;
      end else begin
        seen_first <= end_state[1-e];
        seen       <= seen_first;
        seen_age   <= (seen_age < 2) ? seen_age + 1 : 2;
      end

    // The next state allowed by the table. CLEAR may stay or move to
    // READY when the rest holds, because the pointer synchronizer is
    // not modelled here.
    always @(posedge end_clk[e]) begin
      logic [1:0] state;
      bit         taken;
      state = end_state[e];
      taken = !end_peer_rst_n[e];
      judge = por_n && end_rst_n[e] && seen_age >= 2 && !$isunknown(state);
      expect_low  = state;
      expect_high = state;
      case (state)
        S_RUN:
          if (taken || seen == S_BLOCK || seen == S_CLEAR) begin
            expect_low  = S_BLOCK;
            expect_high = S_BLOCK;
          end
        S_BLOCK:
          if (seen != S_RUN) begin
            expect_low  = S_CLEAR;
            expect_high = S_CLEAR;
          end
        S_CLEAR:
          if (!taken && (seen == S_CLEAR || seen == S_READY)) expect_high = S_READY;
        default:
          if (taken || seen == S_BLOCK) begin
            expect_low  = S_CLEAR;
            expect_high = S_CLEAR;
          end else if (seen == S_READY || seen == S_RUN) begin
            expect_low  = S_RUN;
            expect_high = S_RUN;
          end
      endcase
      // the first edge after power-on may still show the power-up value
      if (!end_rst_n[e] && por_n && edges_since_por >= 1)
        check(state == S_BLOCK, {end_name[e], " in BLOCK while in reset"}, state_name(state));
    end

    always @(negedge end_clk[e])
      if (judge && end_rst_n[e]) begin
        check(end_state[e] == expect_low || end_state[e] == expect_high, {end_name[e], " follows the state table"},
              $sformatf("now %s, allowed %s or %s, other end seen %s, other reset %s",
                        state_name(end_state[e]), state_name(expect_low), state_name(expect_high),
                        state_name(seen), end_peer_rst_n[e] ? "released" : "taken"));
        judge = 0;
      end
  end

  // ------------------------------------------------------------------
  // Recovery
  // ------------------------------------------------------------------
  int restart_worst = 0, arrival_worst = 0;

  // Both ends must be back in RUN, and the write end open, within
  // RESTART_CYCLES of the later pad rise. The first item written after
  // the rise must reach the read port within ARRIVAL_CYCLES of its
  // write, because nothing is ahead of it.
  task automatic check_recovery(longint rise_time);
    bit     both_run, opened;
    longint start;

    both_run   = 0;
    opened     = 0;
    watch_item = write_edge.size();
    watch_seen = 0;
    while ($time - rise_time <= RESTART_CYCLES * slow_period) begin
      @(posedge clk_ctrl or posedge clk_host);
      if (wr_ready) opened = 1;
      if (end_state[0] == S_RUN && end_state[1] == S_RUN && opened) begin
        both_run = 1;
        break;
      end
    end
    check(both_run, "both ends back in RUN in time",
          $sformatf("write end %s, read end %s", state_name(end_state[0]), state_name(end_state[1])));
    if (both_run && int'(($time - rise_time) / slow_period) > restart_worst)
      restart_worst = int'(($time - rise_time) / slow_period);

    start = $time;
    while (write_edge.size() <= watch_item && $time - start < 100 * slow_period) @(posedge wr_clk);
    check(write_edge.size() > watch_item, "write end takes items after a reset");
    if (write_edge.size() > watch_item) begin
      start = write_time[watch_item];
      while (watch_seen == 0 && $time - start <= ARRIVAL_CYCLES * slow_period) @(posedge rd_clk);
      check(watch_seen != 0, "first item after a reset reaches the read port",
            $sformatf("item %0d written at %0t", watch_item, start));
      if (watch_seen != 0 && int'((watch_seen - start + slow_period - 1) / slow_period) > arrival_worst)
        arrival_worst = int'((watch_seen - start + slow_period - 1) / slow_period);
    end
    watch_item = -1;
  endtask

  // ------------------------------------------------------------------
  // Reset episodes
  // ------------------------------------------------------------------
  typedef enum int {R_WRITE, R_READ, R_BOTH, R_OVERLAP, R_KINDS} reset_kind_t;

  int    kind_count [R_KINDS];
  string kind_name [R_KINDS] = '{"write", "read", "both", "overlapping"};

  // at least three slow cycles, and now and then far longer
  function automatic int hold_time();
    int cycles = ($urandom_range(0, 4) == 0) ? $urandom_range(3, 40) : $urandom_range(3, 10);
    return cycles * int'(slow_period) + $urandom_range(2, int'(slow_period));
  endfunction

  // Pads move only at odd times, clock edges come at even times
  task automatic after(int delay);
    #(delay);
    if ($time % 2 == 0) #1;
  endtask

  task automatic episode(reset_kind_t kind);
    int first_hold, second_hold, lag;
    kind_count[kind]++;
    first_hold  = hold_time();
    second_hold = hold_time();
    after(1);
    case (kind)
      R_WRITE: begin
        wr_pad_n = 0;
        after(first_hold);
        wr_pad_n = 1;
      end
      R_READ: begin
        rd_pad_n = 0;
        after(first_hold);
        rd_pad_n = 1;
      end
      R_BOTH: begin
        wr_pad_n = 0;
        rd_pad_n = 0;
        after(first_hold);
        if ($urandom_range(0, 1) == 0) begin
          wr_pad_n = 1;
          rd_pad_n = 1;
        end else begin
          if ($urandom_range(0, 1) == 0) wr_pad_n = 1; else rd_pad_n = 1;
          after($urandom_range(2, 4 * int'(slow_period)));
          wr_pad_n = 1;
          rd_pad_n = 1;
        end
      end
      default: begin
        // the second reset falls while the first is low, and either
        // may end first
        lag = $urandom_range(2, first_hold);
        if ($urandom_range(0, 1) == 0) begin
          wr_pad_n = 0;
          after(lag);
          rd_pad_n = 0;
          after(second_hold);
          if ($urandom_range(0, 1) == 0) wr_pad_n = 1; else rd_pad_n = 1;
        end else begin
          rd_pad_n = 0;
          after(lag);
          wr_pad_n = 0;
          after(second_hold);
          if ($urandom_range(0, 1) == 0) rd_pad_n = 1; else wr_pad_n = 1;
        end
        after($urandom_range(2, 8 * int'(slow_period)));
        wr_pad_n = 1;
        rd_pad_n = 1;
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  string required [$] = '{
    "no write in own reset", "no read in own reset",
    "no write while the read reset is taken", "no read while the write reset is taken",
    "write end transfers only in RUN", "read end transfers only in RUN",
    "item was written", "items in order, each at most once",
    "no item lost outside a reset", "no item from before a reset read after it",
    "write end moves along the table", "read end moves along the table",
    "write end changes one bit at a time", "read end changes one bit at a time",
    "write end follows the state table", "read end follows the state table",
    "write end in BLOCK while in reset", "read end in BLOCK while in reset",
    "write end in BLOCK at once on its own reset", "read end in BLOCK at once on its own reset",
    "both ends back in RUN in time", "write end takes items after a reset",
    "first item after a reset reaches the read port", "nothing written after the last reset lost"
  };

  string required_arrows [$] = '{
    "RUN to BLOCK", "BLOCK to CLEAR", "CLEAR to READY", "READY to CLEAR", "READY to RUN",
    "RUN to BLOCK in reset", "CLEAR to BLOCK in reset", "READY to BLOCK in reset"
  };

  task automatic finish_run();
    foreach (required[i])
      if (!hits.exists(required[i]) || hits[required[i]] == 0) begin
        failed++;
        $display("FAIL check never passed: %s", required[i]);
      end
    for (int e = 0; e < 2; e++)
      foreach (required_arrows[i])
        if (!arrows[e].exists(required_arrows[i])) begin
          failed++;
          $display("FAIL %s never moved %s", end_name[e], required_arrows[i]);
        end
    for (int k = 0; k < R_KINDS; k++)
      if (kind_count[k] == 0) begin
        failed++;
        $display("FAIL no %s reset", kind_name[k]);
      end
    foreach (hits[name])
      if (misses.exists(name)) $display("  %6d  %s, failed %0d", hits[name], name, misses[name]);
      else                     $display("  %6d  %s", hits[name], name);
    for (int e = 0; e < 2; e++)
      foreach (arrows[e][arrow]) $display("  %6d  %s %s", arrows[e][arrow], end_name[e], arrow);
    $display("xing %s depth %0d: %0d items written, %0d read, %0d dropped, %0d read after a write reset fell",
             clocks, DEPTH, write_edge.size(), reads, items_dropped, reads_after_fall);
    $display("xing %s depth %0d: resets %0d write, %0d read, %0d both, %0d overlapping; restart within %0d cycles, first item within %0d",
             clocks, DEPTH, kind_count[R_WRITE], kind_count[R_READ], kind_count[R_BOTH], kind_count[R_OVERLAP],
             restart_worst, arrival_worst);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    int gap;
    longint rise_time;
    bit long_gap;

    void'($value$plusargs("clocks=%s", clocks));
    void'($value$plusargs("episodes=%d", episodes));
    case (clocks)
      "ctrl_host": pair = 0;
      "host_ctrl": pair = 1;
      "ctrl_div":  pair = 2;
      "div_ctrl":  pair = 3;
      default: begin
        check(0, "known clock pair", clocks);
        finish_run();
      end
    endcase
    slow_period = (pair < 2) ? 2 * HOST_HALF : 4 * CTRL_HALF;

    // from 1 to 0, so that every asynchronous reset sees an edge
    #1;
    por_n    = 0;
    wr_pad_n = 0;
    rd_pad_n = 0;

    // power-on, then the pads, then traffic
    after(2000);
    powered = 1;
    por_n   = 1;
    after($urandom_range(2, 4 * int'(slow_period)));
    wr_pad_n = 1;
    after($urandom_range(2, 4 * int'(slow_period)));
    rd_pad_n = 1;
    #(40 * slow_period);

    for (int n = 0; n < episodes; n++) begin
      wr_percent = $urandom_range(20, 100);
      rd_percent = ($urandom_range(0, 5) == 0) ? $urandom_range(0, 10) : $urandom_range(20, 100);
      episode(reset_kind_t'($urandom_range(0, R_KINDS - 1)));
      rise_time = $time;

      // Short gaps put the next reset into the handshake of the last.
      long_gap = $urandom_range(0, 2) != 0 || n == episodes - 1;
      if (long_gap) begin
        rd_percent = $urandom_range(30, 100);
        check_recovery(rise_time);
        gap = $urandom_range(10, 60);
      end else if ($urandom_range(0, 1) == 0)
        gap = $urandom_range(0, RESTART_CYCLES);
      else begin
        // aim at an end that has just entered READY
        gap = 0;
        for (int wait_edges = 0; wait_edges < 4 * RESTART_CYCLES; wait_edges++) begin
          @(posedge clk_ctrl or posedge clk_host);
          if (end_state[0] == S_READY || end_state[1] == S_READY) break;
        end
      end
      #(gap * slow_period + $urandom_range(1, int'(slow_period) / 2));
    end

    // drain, then every item written after the last take-up is read
    wr_percent = 0;
    rd_percent = 100;
    #((20 + 2 * DEPTH) * slow_period);
    begin
      int last;
      last = write_edge.size() - 1;
      check(last <= last_read || write_edge[last] <= fall_wr[fall_wr.size() - 1] + 3,
            "nothing written after the last reset lost",
            $sformatf("%0d written, %0d read", last + 1, last_read + 1));
    end
    finish_run();
  end

  initial begin
    #50ms;
    check(0, "simulation finishes in time");
    finish_run();
  end

endmodule

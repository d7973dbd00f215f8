// ====================================================================
// tb_dram.sv        DRAM device model with protocol checks
// ====================================================================
// The device sees only the pad clock. A pad clock edge at which it
// samples div_phase low is a clk_div rising edge.
module tb_dram #(
  parameter int CODE_W = 32,
  parameter int BANK_W = 4,
  parameter int ROW_W  = 13,
  parameter int COL_W  = 8,
  parameter int BURST  = 2,
  parameter int RL     = 3,
  parameter int T_RCD  = 3,
  parameter int T_RP   = 3,
  parameter int T_RAS  = 8,
  parameter int T_RTP  = 2,
  parameter int T_WR   = 4,
  parameter int T_WTR  = 2,
  parameter int T_RRD  = 2,
  parameter int T_FAW  = 12,
  parameter int T_RFC  = 24,
  parameter int T_REFI = 1950,
  localparam int DQ_W   = (CODE_W + BURST - 1) / BURST,
  localparam int ADDR_W = (ROW_W > COL_W) ? ROW_W : COL_W
) (
  input  logic              dev_clk,
  input  logic              dev_rst_n,
  input  logic              div_phase,
  input  logic [2:0]        cmd,
  input  logic [BANK_W-1:0] bank,
  input  logic [ADDR_W-1:0] addr,
  input  logic [DQ_W-1:0]   dq_out,
  input  logic              dq_oe,
  output logic [DQ_W-1:0]   dq_in
);

  import mc_pkg::*;

  localparam int NBANK = 1 << BANK_W;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  logic [CODE_W-1:0] memory [int];
  bit                undefined [int];

  int     tick;
  bit     bank_open [NBANK];
  int     open_row  [NBANK];
  int     last_act  [NBANK];
  int     last_pre  [NBANK];
  int     last_rd   [NBANK];
  int     last_wr   [NBANK];
  int     act_times [$];
  int     last_col, last_col_rd, last_col_wr, last_ref, last_any_act;
  int     interval_start;

  // write in progress
  bit                wr_busy;
  int                wr_start;
  int                wr_key;
  bit                wr_broken;
  logic [DQ_W*BURST-1:0] wr_beats;

  // read beats owed, by the tick whose edge samples them
  logic [DQ_W-1:0]   beat_at [int];
  bit                drove_last;
  logic [DQ_W-1:0]   next_dq;
  bit                next_drive;

  // ------------------------------------------------------------------
  // Test controls and results
  // ------------------------------------------------------------------
  int                errors;
  int                refreshes;
  int                commands;
  bit                check_refresh;
  bit                inject_armed;
  int                inject_key;
  logic [CODE_W-1:0] inject_mask;

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) $display("%m: protocol error at div tick %0d: %s", tick, what);
  endfunction

  function automatic int key_of(int b, int row, int col);
    return (row << (BANK_W + COL_W)) | (b << COL_W) | col;
  endfunction

  function automatic void clear_counts();
    errors    = 0;
    refreshes = 0;
    commands  = 0;
  endfunction

  function automatic void restart_refresh_check();
    interval_start = tick;
  endfunction

  function automatic bit is_undefined(int key);
    return undefined.exists(key);
  endfunction

  initial begin
    tick          = 0;
    errors        = 0;
    refreshes     = 0;
    commands      = 0;
    check_refresh = 0;
    inject_armed  = 0;
    wr_busy       = 0;
    drove_last    = 0;
    next_drive    = 0;
    next_dq       = '0;
    dq_in         = '0;
    last_col      = -100;
    last_col_rd   = -100;
    last_col_wr   = -100;
    last_ref      = -100;
    interval_start = 0;
    last_any_act  = -100;
    for (int b = 0; b < NBANK; b++) begin
      bank_open[b] = 0;
      open_row[b]  = 0;
      last_act[b]  = -100;
      last_pre[b]  = -100;
      last_rd[b]   = -100;
      last_wr[b]   = -100;
    end
  end

  // ------------------------------------------------------------------
  // clk_div edge
  // ------------------------------------------------------------------
  // The device ignores its pins while it is held in reset.
  always @(posedge dev_clk) if (!div_phase && dev_rst_n) begin
    tick++;

    // bus turnaround
    if (dq_oe && drove_last) fail("controller and device drive DQ in one cycle");

    // write beats
    if (wr_busy) begin
      int k;
      k = int'(tick - wr_start) - 1;
      if (k >= 0 && k < BURST) begin
        if (!dq_oe) wr_broken = 1;
        wr_beats[k*DQ_W +: DQ_W] = dq_out;
        if (k == BURST - 1) begin
          wr_busy = 0;
          if (wr_broken) undefined[wr_key] = 1;
          else begin
            memory[wr_key] = wr_beats[CODE_W-1:0];
            if (undefined.exists(wr_key)) undefined.delete(wr_key);
          end
        end
      end
    end

    if (check_refresh && tick - interval_start > T_REFI + T_RFC + 4 * T_RAS)
      fail($sformatf("no refresh for %0d cycles", tick - interval_start));

    // command decode
    if (cmd != DC_NOP) commands++;
    case (cmd)
      DC_ACT: begin
        int b;
        b = int'(bank);
        if (bank_open[b])                    fail("ACT to an open bank");
        if (tick - last_pre[b] < T_RP)       fail("tRP");
        if (tick - last_ref < T_RFC)         fail("tRFC");
        if (tick - last_any_act < T_RRD)     fail("tRRD");
        while (act_times.size() > 0 && tick - act_times[0] >= T_FAW) void'(act_times.pop_front());
        if (act_times.size() >= 4)           fail("tFAW");
        act_times.push_back(tick);
        bank_open[b] = 1;
        open_row[b]  = int'(addr[ROW_W-1:0]);
        last_act[b]  = tick;
        last_any_act = tick;
      end

      DC_RD, DC_WR: begin
        int b, key;
        b   = int'(bank);
        key = key_of(b, open_row[b], int'(addr[COL_W-1:0]));
        if (!bank_open[b])                   fail("column command to a closed bank");
        if (tick - last_act[b] < T_RCD)      fail("tRCD");
        if (tick - last_col < BURST)         fail("tCCD");
        if (wr_busy)                         fail("column command during a write burst");
        last_col = tick;
        if (cmd == DC_RD) begin
          logic [CODE_W-1:0]     word;
          logic [DQ_W*BURST-1:0] wide;
          if (tick - last_col_wr < BURST + T_WTR) fail("tWTR");
          word = memory.exists(key) ? memory[key] : '0;
          if (inject_armed && key == inject_key) begin
            word         = word ^ inject_mask;
            inject_armed = 0;
          end
          wide = (DQ_W*BURST)'(word);
          for (int k = 0; k < BURST; k++)
            beat_at[tick + RL + k] = wide[k*DQ_W +: DQ_W];
          last_rd[b]  = tick;
          last_col_rd = tick;
        end else begin
          if (tick - last_col_rd < RL + BURST) fail("read to write turnaround");
          wr_busy     = 1;
          wr_start    = tick;
          wr_key      = key;
          wr_broken   = 0;
          last_wr[b]  = tick;
          last_col_wr = tick;
        end
      end

      DC_PRE, DC_PREA: begin
        for (int b = 0; b < NBANK; b++)
          if ((cmd == DC_PREA || b == int'(bank)) && bank_open[b]) begin
            if (tick - last_act[b] < T_RAS)           fail("tRAS");
            if (tick - last_rd[b] < T_RTP)            fail("tRTP");
            if (tick - last_wr[b] < BURST + T_WR)     fail("tWR");
            bank_open[b] = 0;
            last_pre[b]  = tick;
          end
      end

      DC_REF: begin
        for (int b = 0; b < NBANK; b++) begin
          if (bank_open[b])                 fail("REF with a bank open");
          if (tick - last_pre[b] < T_RP)    fail("REF before tRP");
        end
        if (tick - last_ref < T_RFC)        fail("REF before tRFC");
        last_ref       = tick;
        interval_start = tick;
        refreshes++;
      end

      DC_NOP: ;
      default: fail("unknown command");
    endcase

    // drive for the cycle that ends at the next edge
    next_drive = beat_at.exists(tick + 1);
    next_dq    = next_drive ? beat_at[tick + 1] : '0;
    if (next_drive) beat_at.delete(tick + 1);
    drove_last = next_drive;
  end

  // A half-cycle clock-to-out keeps the device away from the sampling edge.
  always @(negedge dev_clk) dq_in <= next_dq;

endmodule

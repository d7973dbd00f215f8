// ====================================================================
// mc_dram_engine.sv        DRAM command engine on clk_div
// ====================================================================
module mc_dram_engine #(
  parameter int CODE_W = 32,
  parameter int ROW_W  = 13,
  parameter int BANK_W = 4,
  parameter int COL_W  = 8,
  parameter int WINDOW = 8,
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
  localparam int ADDR_W = mc_pkg::max2(ROW_W, COL_W)
) (
  input  logic              clk_div,
  input  logic              div_rst_n,
  input  logic              ctrl_rst_n,
  input  logic              ret_live,

  // commands from clk_ctrl
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic              cmd_write,
  input  logic [BANK_W-1:0] cmd_bank,
  input  logic [ROW_W-1:0]  cmd_row,
  input  logic [COL_W-1:0]  cmd_col,
  input  logic [CODE_W-1:0] cmd_code,

  // read data to clk_ctrl, space guaranteed by the caller
  output logic              ret_valid,
  output logic [CODE_W-1:0] ret_code,

  // DRAM pins
  output logic [2:0]        dram_cmd,
  output logic [BANK_W-1:0] dram_bank,
  output logic [ADDR_W-1:0] dram_addr,
  output logic [DQ_W-1:0]   dram_dq_out,
  output logic              dram_dq_oe,
  input  logic [DQ_W-1:0]   dram_dq_in
);

  import mc_pkg::*;

  localparam int NBANK   = 1 << BANK_W;
  localparam int TMAX    = max2(max2(max2(T_RFC, RL + BURST), max2(BURST + T_WR, T_RAS)),
                                max2(max2(T_RCD, T_RP), max2(BURST + T_WTR, T_RRD)));
  localparam int TW      = $clog2(TMAX + 1);
  localparam int WW      = $clog2(WINDOW + 1);
  localparam int PW      = (WINDOW > 1) ? $clog2(WINDOW) : 1;
  localparam int REFI_W  = $clog2(T_REFI);
  localparam int CAPTURE = RL + BURST + 2;

  // ------------------------------------------------------------------
  // Command window, entry 0 oldest
  // ------------------------------------------------------------------
  logic                write_q [WINDOW];
  logic [BANK_W-1:0]   bank_q  [WINDOW];
  logic [ROW_W-1:0]    row_q   [WINDOW];
  logic [COL_W-1:0]    col_q   [WINDOW];
  logic [CODE_W-1:0]   code_q  [WINDOW];
  logic [WW-1:0]       count;
  logic                fill, retire;

  // Commands land in a clk_div register before the window, so the hold
  // delay that the clk_div lag asks of clk_ctrl paths sits in front of
  // it, and the window's own shift paths carry none.
  logic                stage_valid, stage_write;
  logic [BANK_W-1:0]   stage_bank;
  logic [ROW_W-1:0]    stage_row;
  logic [COL_W-1:0]    stage_col;
  logic [CODE_W-1:0]   stage_code;

  // A clk_ctrl reset empties the window and the stage at the edge after
  // clk_div sees it, and no command leaves the window in between.
  // Commands are taken only while read data has a way back.
  assign fill      = stage_valid && ctrl_rst_n && (count < WW'(WINDOW));
  assign cmd_ready = ctrl_rst_n && ret_live && (!stage_valid || fill);

  always_ff @(posedge clk_div or negedge div_rst_n)
    if (!div_rst_n)       stage_valid <= 1'b0;
    else if (!ctrl_rst_n) stage_valid <= 1'b0;
    else                  stage_valid <= (stage_valid && !fill) || (cmd_valid && cmd_ready);

  always_ff @(posedge clk_div)
    if (cmd_valid && cmd_ready) begin
      stage_write <= cmd_write;
      stage_bank  <= cmd_bank;
      stage_row   <= cmd_row;
      stage_col   <= cmd_col;
      stage_code  <= cmd_code;
    end

  always_ff @(posedge clk_div or negedge div_rst_n)
    if (!div_rst_n)       count <= '0;
    else if (!ctrl_rst_n) count <= '0;
    else                  count <= count + WW'(fill) - WW'(retire);

  always_ff @(posedge clk_div) begin
    if (retire)
      for (int i = 0; i < WINDOW - 1; i++) begin
        write_q[i] <= write_q[i+1];
        bank_q[i]  <= bank_q[i+1];
        row_q[i]   <= row_q[i+1];
        col_q[i]   <= col_q[i+1];
        code_q[i]  <= code_q[i+1];
      end
    if (fill)
      for (int i = 0; i < WINDOW; i++)
        if (i == int'(count) - int'(retire)) begin
          write_q[i] <= stage_write;
          bank_q[i]  <= stage_bank;
          row_q[i]   <= stage_row;
          col_q[i]   <= stage_col;
          code_q[i]  <= stage_code;
        end
  end

  // ------------------------------------------------------------------
  // Bank state and timers
  // ------------------------------------------------------------------
  logic [NBANK-1:0]  bank_open;
  logic [ROW_W-1:0]  open_row [NBANK];
  logic [TW-1:0]     act_wait [NBANK];
  logic [TW-1:0]     col_wait [NBANK];
  logic [TW-1:0]     pre_wait [NBANK];
  logic [TW-1:0]     rd_wait, wr_wait, rrd_wait, rfc_wait;
  logic [T_FAW-2:0]  act_history;
  logic [REFI_W-1:0] refi_count;
  logic              ref_pending, prea_needed;

  logic              all_pre_done, all_act_done;
  logic              faw_ok;

  always_comb begin
    all_pre_done = 1'b1;
    all_act_done = 1'b1;
    for (int b = 0; b < NBANK; b++) begin
      if (pre_wait[b] != '0) all_pre_done = 1'b0;
      if (act_wait[b] != '0) all_act_done = 1'b0;
    end
    faw_ok = ($countones(act_history) < 4);
  end

  // ------------------------------------------------------------------
  // Scheduling
  // ------------------------------------------------------------------
  logic [WINDOW-1:0] hit, shadowed, row_ready;
  logic              hold;
  logic              issue_prea, issue_ref, issue_col, issue_row;
  logic [2:0]        next_cmd;
  logic [BANK_W-1:0] next_bank;
  logic [ADDR_W-1:0] next_addr;
  logic [PW-1:0]     row_pick;

  assign hold = prea_needed || ref_pending;

  // An entry may open or close its bank only when no older entry
  // in the window uses that bank.
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      hit[i]      = bank_open[bank_q[i]] && open_row[bank_q[i]] == row_q[i];
      shadowed[i] = 1'b0;
      for (int j = 0; j < i; j++)
        if (bank_q[j] == bank_q[i]) shadowed[i] = 1'b1;
      row_ready[i] = (i < int'(count)) && !shadowed[i] && !hit[i] && !hold &&
                     (bank_open[bank_q[i]] ? (pre_wait[bank_q[i]] == '0)
                                           : (act_wait[bank_q[i]] == '0 && rrd_wait == '0 &&
                                              rfc_wait == '0 && faw_ok));
    end
  end

  always_comb begin
    row_pick = '0;
    for (int i = WINDOW - 1; i >= 0; i--)
      if (row_ready[i]) row_pick = PW'(i);
  end

  always_comb begin
    issue_prea = 1'b0;
    issue_ref  = 1'b0;
    issue_col  = 1'b0;
    issue_row  = 1'b0;
    if (prea_needed)
      issue_prea = all_pre_done;
    else if (ref_pending) begin
      if (bank_open != '0) issue_prea = all_pre_done;
      else                 issue_ref  = all_act_done && rfc_wait == '0;
    end else if (ctrl_rst_n) begin
      if (count != '0 && hit[0] && col_wait[bank_q[0]] == '0 &&
          (write_q[0] ? wr_wait == '0 : rd_wait == '0))
        issue_col = 1'b1;
      else
        issue_row = (row_ready != '0);
    end
  end

  assign retire = issue_col;

  always_comb begin
    next_cmd  = DC_NOP;
    next_bank = dram_bank;
    next_addr = dram_addr;
    if (issue_prea)
      next_cmd = DC_PREA;
    else if (issue_ref)
      next_cmd = DC_REF;
    else if (issue_col) begin
      next_cmd  = write_q[0] ? DC_WR : DC_RD;
      next_bank = bank_q[0];
      next_addr = ADDR_W'(col_q[0]);
    end else if (issue_row) begin
      next_bank = bank_q[row_pick];
      if (bank_open[bank_q[row_pick]])
        next_cmd = DC_PRE;
      else begin
        next_cmd  = DC_ACT;
        next_addr = ADDR_W'(row_q[row_pick]);
      end
    end
  end

  // ------------------------------------------------------------------
  // State update
  // ------------------------------------------------------------------
  function automatic logic [TW-1:0] at_least(logic [TW-1:0] value, int floor);
    return (int'(value) > floor) ? value : TW'(floor);
  endfunction

  function automatic logic [TW-1:0] tick(logic [TW-1:0] value);
    return (value == '0) ? value : value - 1'b1;
  endfunction

  // The engine leaves reset with every timer at its longest value,
  // because it cannot know what the device was doing before.
  always_ff @(posedge clk_div or negedge div_rst_n)
    if (!div_rst_n) begin
      bank_open   <= '0;
      rd_wait     <= TW'(BURST + T_WTR);
      wr_wait     <= TW'(RL + BURST);
      rrd_wait    <= TW'(T_RRD);
      rfc_wait    <= TW'(T_RFC);
      act_history <= '1;
      refi_count  <= REFI_W'(T_REFI - 1);
      ref_pending <= 1'b0;
      prea_needed <= 1'b1;
      dram_cmd    <= DC_NOP;
      dram_bank   <= '0;
      dram_addr   <= '0;
      for (int b = 0; b < NBANK; b++) begin
        open_row[b] <= '0;
        act_wait[b] <= TW'(T_RP);
        col_wait[b] <= TW'(T_RCD);
        pre_wait[b] <= TW'(max2(T_RAS, max2(T_RTP, BURST + T_WR)));
      end
    end else begin
      dram_cmd  <= next_cmd;
      dram_bank <= next_bank;
      dram_addr <= next_addr;

      rd_wait     <= tick(rd_wait);
      wr_wait     <= tick(wr_wait);
      rrd_wait    <= tick(rrd_wait);
      rfc_wait    <= tick(rfc_wait);
      act_history <= {act_history[T_FAW-3:0], next_cmd == DC_ACT};
      for (int b = 0; b < NBANK; b++) begin
        act_wait[b] <= tick(act_wait[b]);
        col_wait[b] <= tick(col_wait[b]);
        pre_wait[b] <= tick(pre_wait[b]);
      end

      // refresh interval
      if (refi_count == '0) begin
        refi_count  <= REFI_W'(T_REFI - 1);
        ref_pending <= 1'b1;
      end else
        refi_count <= refi_count - 1'b1;

      case (next_cmd)
        DC_ACT: begin
          bank_open[next_bank] <= 1'b1;
          open_row[next_bank]  <= next_addr[ROW_W-1:0];
          col_wait[next_bank]  <= TW'(T_RCD);
          pre_wait[next_bank]  <= TW'(T_RAS);
          rrd_wait             <= TW'(T_RRD);
        end
        DC_PRE: begin
          bank_open[next_bank] <= 1'b0;
          act_wait[next_bank]  <= TW'(T_RP);
        end
        DC_PREA: begin
          bank_open   <= '0;
          prea_needed <= 1'b0;
          for (int b = 0; b < NBANK; b++) act_wait[b] <= TW'(T_RP);
        end
        DC_REF: begin
          rfc_wait    <= TW'(T_RFC);
          ref_pending <= 1'b0;
        end
        DC_RD: begin
          pre_wait[next_bank] <= at_least(tick(pre_wait[next_bank]), T_RTP);
          rd_wait             <= TW'(BURST);
          wr_wait             <= TW'(RL + BURST);
        end
        DC_WR: begin
          pre_wait[next_bank] <= at_least(tick(pre_wait[next_bank]), BURST + T_WR);
          rd_wait             <= TW'(BURST + T_WTR);
          wr_wait             <= TW'(BURST);
        end
        default: ;
      endcase
    end

  // ------------------------------------------------------------------
  // Write burst
  // ------------------------------------------------------------------
  localparam int BW = $clog2(BURST + 1);

  logic [DQ_W*BURST-1:0] burst_data;
  logic [BW-1:0]         burst_left;

  always_ff @(posedge clk_div or negedge div_rst_n)
    if (!div_rst_n) begin
      burst_left  <= '0;
      dram_dq_oe  <= 1'b0;
      dram_dq_out <= '0;
    end else begin
      dram_dq_oe <= (burst_left != '0);
      if (burst_left != '0) dram_dq_out <= burst_data[DQ_W-1:0];

      if (issue_col && write_q[0]) burst_left <= BW'(BURST);
      else if (burst_left != '0)   burst_left <= burst_left - 1'b1;
    end

  // The next burst loads as the last beat of the previous one leaves.
  always_ff @(posedge clk_div)
    if (issue_col && write_q[0]) burst_data <= (DQ_W*BURST)'(code_q[0]);
    else if (burst_left != '0)   burst_data <= burst_data >> DQ_W;

  // ------------------------------------------------------------------
  // Read capture
  // ------------------------------------------------------------------
  logic [CAPTURE-1:0]    capture;
  logic [DQ_W-1:0]       dq_in_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // the last beat may carry pad bits
  logic [DQ_W*BURST-1:0] beats;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_div or negedge div_rst_n)
    if (!div_rst_n)       capture <= '0;
    else if (!ctrl_rst_n) capture <= '0;
    else                  capture <= {capture[CAPTURE-2:0], issue_col && !write_q[0]};

  always_ff @(posedge clk_div) begin
    dq_in_q <= dram_dq_in;
    for (int k = 0; k < BURST; k++)
      if (capture[RL + 1 + k]) beats[k*DQ_W +: DQ_W] <= dq_in_q;
  end

  assign ret_valid = capture[RL + BURST + 1];
  assign ret_code  = beats[CODE_W-1:0];

endmodule

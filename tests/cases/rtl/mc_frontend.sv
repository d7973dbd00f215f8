// ====================================================================
// mc_frontend.sv        Host port, clock divider and channel dispatch
// ====================================================================
module mc_frontend #(
  parameter int NCH         = 4,
  parameter int DATA_W      = 26,
  parameter int TAG_W       = 8,
  parameter int ROW_W       = 13,
  parameter int BANK_W      = 4,
  parameter int COL_W       = 8,
  parameter int QUEUE_DEPTH = 256,
  parameter int AFIFO_DEPTH = 16,
  parameter int SLOT_DEPTH  = 2,
  parameter int LOG_DEPTH   = 256,
  localparam int CH_W       = (NCH > 1) ? $clog2(NCH) : 1,
  localparam int HADDR_W    = ROW_W + BANK_W + COL_W + CH_W,
  localparam int LOG_ADDR_W = 3 + $clog2(LOG_DEPTH) + 1
) (
  input  logic                            clk_host,
  input  logic                            clk_ctrl,
  input  logic                            rst_host_n,
  input  logic                            rst_ctrl_n,
  input  logic                            por_n,

  // clk_div generation
  output logic                            clk_div_o,
  output logic                            div_phase,

  // host requests, clk_host
  input  logic                            host_req_valid,
  output logic                            host_req_ready,
  input  logic [1:0]                      host_req_op,
  input  logic [HADDR_W-1:0]              host_req_addr,
  input  logic [DATA_W-1:0]               host_req_data,
  input  logic [TAG_W-1:0]                host_req_tag,

  // host responses, clk_host
  output logic                            host_rsp_valid,
  input  logic                            host_rsp_ready,
  output logic [DATA_W-1:0]               host_rsp_data,
  output logic [TAG_W-1:0]                host_rsp_tag,
  output logic [1:0]                      host_rsp_status,

  // commands to the channels
  output logic [NCH-1:0]                  ch_cmd_valid,
  input  logic [NCH-1:0]                  ch_cmd_ready,
  output logic [NCH-1:0]                  ch_cmd_write,
  output logic [NCH-1:0][BANK_W-1:0]      ch_cmd_bank,
  output logic [NCH-1:0][ROW_W-1:0]       ch_cmd_row,
  output logic [NCH-1:0][COL_W-1:0]       ch_cmd_col,
  output logic [NCH-1:0][TAG_W-1:0]       ch_cmd_tag,

  // write data to the ECC slices
  output logic [NCH-1:0]                  ecc_wr_valid,
  input  logic [NCH-1:0]                  ecc_wr_ready,
  output logic [NCH-1:0][DATA_W-1:0]      ecc_wr_data,

  // error log reads to the ECC slices
  output logic [NCH-1:0]                  ecc_log_valid,
  input  logic [NCH-1:0]                  ecc_log_ready,
  output logic [NCH-1:0][LOG_ADDR_W-1:0]  ecc_log_addr,
  output logic [NCH-1:0][TAG_W-1:0]       ecc_log_tag,

  // responses from the ECC slices
  input  logic [NCH-1:0]                  ecc_rsp_valid,
  output logic [NCH-1:0]                  ecc_rsp_ready,
  input  logic [NCH-1:0][DATA_W-1:0]      ecc_rsp_data,
  input  logic [NCH-1:0][TAG_W-1:0]       ecc_rsp_tag,
  input  logic [NCH-1:0][1:0]             ecc_rsp_status
);

  import mc_pkg::*;

  localparam int REQ_W  = 2 + HADDR_W + TAG_W + DATA_W;
  localparam int RSP_W  = DATA_W + TAG_W + 2;
  localparam int CMD_W  = 1 + BANK_W + ROW_W + COL_W + TAG_W;
  localparam int LOGQ_W = LOG_ADDR_W + TAG_W;
  localparam int NTAG   = 1 << TAG_W;
  localparam int OUT_W  = $clog2(QUEUE_DEPTH) + 2;

  if (LOG_ADDR_W > HADDR_W - CH_W) begin : g_log_addr_too_wide
    $error("mc_frontend: the log address does not fit the host address");
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // A domain that a reset does not clear sees it only through a
  // synchronizer of its own clock, so all its registers take it at one
  // edge.
  logic host_rst_n, ctrl_rst_n, div_rst_n;
  logic ctrl_rst_at_host_n, host_rst_at_ctrl_n;

  mc_reset_sync u_host_rst_sync (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n & por_n),
    .rst_out_n (host_rst_n)
  );

  mc_reset_sync u_ctrl_rst_sync (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n & por_n),
    .rst_out_n (ctrl_rst_n)
  );

  mc_reset_sync u_div_rst_sync (
    .clk       (clk_ctrl),
    .rst_in_n  (por_n),
    .rst_out_n (div_rst_n)
  );

  mc_bit_sync u_ctrl_rst_at_host (
    .clk      (clk_host),
    .rst_n    (host_rst_n),
    .in_bits  (rst_ctrl_n),
    .out_bits (ctrl_rst_at_host_n),
    .all_zero ()
  );

  mc_bit_sync u_host_rst_at_ctrl (
    .clk      (clk_ctrl),
    .rst_n    (ctrl_rst_n),
    .in_bits  (rst_host_n),
    .out_bits (host_rst_at_ctrl_n),
    .all_zero ()
  );

  // ------------------------------------------------------------------
  // Clock divider
  // ------------------------------------------------------------------
  // Only power-on reset stops the divider, to avoid a runt clk_div
  // pulse on a clk_ctrl reset. The generated clock is defined on the
  // buffer output.
  logic clk_div_reg;

  always_ff @(posedge clk_ctrl or negedge div_rst_n)
    if (!div_rst_n) clk_div_reg <= 1'b0;
    else            clk_div_reg <= ~clk_div_reg;

  always_ff @(posedge clk_ctrl or negedge div_rst_n)
    if (!div_rst_n) div_phase <= 1'b0;
    else            div_phase <= ~div_phase;

  BUFx4_ASAP7_75t_R u_clk_div_buf (
    .A (clk_div_reg),
    .Y (clk_div_o)
  );

  // ------------------------------------------------------------------
  // Host side
  // ------------------------------------------------------------------
  logic              queue_in_ready, abort_all;
  logic              queue_valid, queue_ready;
  logic [REQ_W-1:0]  queue_data;

  assign host_req_ready = queue_in_ready && !abort_all;

  mc_sram_fifo #(.WIDTH(REQ_W), .DEPTH(QUEUE_DEPTH)) u_req_queue (
    .clk       (clk_host),
    .rst_n     (host_rst_n),
    .clear     (!ctrl_rst_at_host_n),
    .in_valid  (host_req_valid && !abort_all),
    .in_ready  (queue_in_ready),
    .in_data   ({host_req_op, host_req_addr, host_req_tag, host_req_data}),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_data  (queue_data)
  );

  logic              req_valid, req_ready;
  logic [REQ_W-1:0]  req_data;

  mc_async_fifo #(.WIDTH(REQ_W), .DEPTH(AFIFO_DEPTH)) u_req_xing (
    .wr_clk        (clk_host),
    .wr_rst_n      (host_rst_n),
    .wr_peer_rst_n (ctrl_rst_at_host_n),
    .wr_valid      (queue_valid),
    .wr_ready      (queue_ready),
    .wr_data       (queue_data),
    .wr_live       (),
    .rd_clk        (clk_ctrl),
    .rd_rst_n      (ctrl_rst_n),
    .rd_peer_rst_n (host_rst_at_ctrl_n),
    .rd_valid      (req_valid),
    .rd_ready      (req_ready),
    .rd_data       (req_data),
    .rd_live       ()
  );

  // Reads waiting for a response, one bit per tag. A clk_ctrl reset
  // loses every one of them, and each gets an aborted response.
  logic [NTAG-1:0]   pending;
  logic [TAG_W-1:0]  abort_tag;
  logic              back_valid, back_ready;
  logic [RSP_W-1:0]  back_data;
  logic              rsp_in_valid, rsp_in_ready, rsp_take;
  logic [RSP_W-1:0]  rsp_in_data;
  logic              host_take;

  assign host_take = host_req_valid && host_req_ready && host_req_op != OP_WRITE;

  always_comb begin
    abort_tag = '0;
    for (int t = NTAG - 1; t >= 0; t--)
      if (pending[t]) abort_tag = TAG_W'(t);
  end

  assign rsp_in_valid = abort_all ? (pending != '0) : back_valid;
  assign rsp_in_data  = abort_all ? {DATA_W'(0), abort_tag, ST_ABORT} : back_data;
  assign back_ready   = rsp_in_ready && !abort_all;
  assign rsp_take     = rsp_in_valid && rsp_in_ready;

  always_ff @(posedge clk_host or negedge host_rst_n)
    if (!host_rst_n) begin
      pending   <= '0;
      abort_all <= 1'b0;
    end else begin
      for (int t = 0; t < NTAG; t++)
        if (host_take && int'(host_req_tag) == t)
          pending[t] <= 1'b1;
        else if (rsp_take && int'(rsp_in_data[2 +: TAG_W]) == t)
          pending[t] <= 1'b0;
      if (!ctrl_rst_at_host_n)  abort_all <= 1'b1;
      else if (pending == '0)   abort_all <= 1'b0;
    end

  mc_fifo #(.WIDTH(RSP_W), .DEPTH(2)) u_host_rsp (
    .clk       (clk_host),
    .rst_n     (host_rst_n),
    .in_valid  (rsp_in_valid),
    .in_ready  (rsp_in_ready),
    .in_data   (rsp_in_data),
    .out_valid (host_rsp_valid),
    .out_ready (host_rsp_ready),
    .out_data  ({host_rsp_data, host_rsp_tag, host_rsp_status}),
    .count     ()
  );

  // ------------------------------------------------------------------
  // Address map and dispatch
  // ------------------------------------------------------------------
  logic [1:0]              req_op;
  logic [HADDR_W-1:0]      req_addr;
  logic [TAG_W-1:0]        req_tag;
  logic [DATA_W-1:0]       req_wdata;
  logic [CH_W-1:0]         req_field;
  logic [CH_W-1:0]         req_channel;
  logic [COL_W-1:0]        req_col;
  logic [BANK_W-1:0]       req_bank;
  logic [ROW_W-1:0]        req_row;
  logic                    req_is_write, req_is_log;

  assign {req_op, req_addr, req_tag, req_wdata} = req_data;
  assign req_is_write = (req_op == OP_WRITE);
  assign req_is_log   = req_op[1];

  // Channel field values past NCH alias onto the low channels. The
  // bank is hashed with the row to spread row conflicts.
  assign req_field   = req_addr[CH_W-1:0];
  assign req_channel = (int'(req_field) >= NCH) ? req_field - CH_W'(NCH) : req_field;
  assign req_col     = req_addr[CH_W +: COL_W];
  assign req_row     = req_addr[CH_W + COL_W + BANK_W +: ROW_W];
  assign req_bank    = req_addr[CH_W + COL_W +: BANK_W] ^ req_row[BANK_W-1:0];

  logic [NCH-1:0]            cmd_in_ready, data_in_ready, log_in_ready;
  logic [NCH-1:0]            to_channel, dispatch_ok;
  logic [NCH-1:0][OUT_W-1:0] outstanding, discard;
  logic [NCH-1:0]            taken;
  logic                      dispatch;

  always_comb
    for (int c = 0; c < NCH; c++) begin
      to_channel[c]  = (int'(req_channel) == c);
      dispatch_ok[c] = to_channel[c] && discard[c] == '0 &&
                       (req_is_log   ? log_in_ready[c] :
                        req_is_write ? cmd_in_ready[c] && data_in_ready[c]
                                     : cmd_in_ready[c]);
    end

  assign dispatch  = req_valid && (dispatch_ok != '0);
  assign req_ready = dispatch;

  for (genvar c = 0; c < NCH; c++) begin : g_slot
    mc_fifo #(.WIDTH(CMD_W), .DEPTH(SLOT_DEPTH)) u_cmd_slot (
      .clk       (clk_ctrl),
      .rst_n     (ctrl_rst_n),
      .in_valid  (dispatch && to_channel[c] && !req_is_log),
      .in_ready  (cmd_in_ready[c]),
      .in_data   ({req_is_write, req_bank, req_row, req_col, req_tag}),
      .out_valid (ch_cmd_valid[c]),
      .out_ready (ch_cmd_ready[c]),
      .out_data  ({ch_cmd_write[c], ch_cmd_bank[c], ch_cmd_row[c], ch_cmd_col[c], ch_cmd_tag[c]}),
      .count     ()
    );

    mc_fifo #(.WIDTH(DATA_W), .DEPTH(SLOT_DEPTH)) u_data_slot (
      .clk       (clk_ctrl),
      .rst_n     (ctrl_rst_n),
      .in_valid  (dispatch && to_channel[c] && req_is_write),
      .in_ready  (data_in_ready[c]),
      .in_data   (req_wdata),
      .out_valid (ecc_wr_valid[c]),
      .out_ready (ecc_wr_ready[c]),
      .out_data  (ecc_wr_data[c]),
      .count     ()
    );

    mc_fifo #(.WIDTH(LOGQ_W), .DEPTH(SLOT_DEPTH)) u_log_slot (
      .clk       (clk_ctrl),
      .rst_n     (ctrl_rst_n),
      .in_valid  (dispatch && to_channel[c] && req_is_log),
      .in_ready  (log_in_ready[c]),
      .in_data   ({req_addr[CH_W +: LOG_ADDR_W], req_tag}),
      .out_valid (ecc_log_valid[c]),
      .out_ready (ecc_log_ready[c]),
      .out_data  ({ecc_log_addr[c], ecc_log_tag[c]}),
      .count     ()
    );

    // Responses owed per channel. After a host reset, the ones owed
    // at that time are dropped, and new requests for the channel wait
    // until they are gone.
    always_ff @(posedge clk_ctrl or negedge ctrl_rst_n)
      if (!ctrl_rst_n) begin
        outstanding[c] <= '0;
        discard[c]     <= '0;
      end else begin
        outstanding[c] <= outstanding[c] + OUT_W'(dispatch && to_channel[c] && !req_is_write)
                                         - OUT_W'(taken[c]);
        if (!host_rst_at_ctrl_n)            discard[c] <= outstanding[c] - OUT_W'(taken[c]);
        else if (taken[c] && discard[c] != '0) discard[c] <= discard[c] - 1'b1;
      end
  end

  // ------------------------------------------------------------------
  // Response arbiter
  // ------------------------------------------------------------------
  logic [NCH-1:0]              in_valid, eligible, grant;
  logic [NCH-1:0][RSP_W-1:0]   in_data;
  logic [CH_W-1:0]             last_grant;
  logic                        fwd_ready, fwd_valid;
  logic [RSP_W-1:0]            fwd_data;

  for (genvar c = 0; c < NCH; c++) begin : g_rsp_in
    mc_fifo #(.WIDTH(RSP_W), .DEPTH(SLOT_DEPTH)) u_rsp_slot (
      .clk       (clk_ctrl),
      .rst_n     (ctrl_rst_n),
      .in_valid  (ecc_rsp_valid[c]),
      .in_ready  (ecc_rsp_ready[c]),
      .in_data   ({ecc_rsp_data[c], ecc_rsp_tag[c], ecc_rsp_status[c]}),
      .out_valid (in_valid[c]),
      .out_ready (taken[c]),
      .out_data  (in_data[c]),
      .count     ()
    );
  end

  // round robin, starting after the last grant
  always_comb begin
    for (int c = 0; c < NCH; c++)
      eligible[c] = in_valid[c] && (discard[c] != '0 || fwd_ready);
    grant = '0;
    for (int step = NCH; step >= 1; step--) begin
      int c;
      c = (int'(last_grant) + step) % NCH;
      if (eligible[c]) grant = NCH'(1) << c;
    end
  end

  assign taken = grant;

  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n)
    if (!ctrl_rst_n) last_grant <= '0;
    else
      for (int c = 0; c < NCH; c++)
        if (grant[c]) last_grant <= CH_W'(c);

  always_comb begin
    fwd_valid = 1'b0;
    fwd_data  = '0;
    for (int c = 0; c < NCH; c++)
      if (grant[c] && discard[c] == '0) begin
        fwd_valid = 1'b1;
        fwd_data  = in_data[c];
      end
  end

  mc_async_fifo #(.WIDTH(RSP_W), .DEPTH(AFIFO_DEPTH)) u_rsp_xing (
    .wr_clk        (clk_ctrl),
    .wr_rst_n      (ctrl_rst_n),
    .wr_peer_rst_n (host_rst_at_ctrl_n),
    .wr_valid      (fwd_valid),
    .wr_ready      (fwd_ready),
    .wr_data       (fwd_data),
    .wr_live       (),
    .rd_clk        (clk_host),
    .rd_rst_n      (host_rst_n),
    .rd_peer_rst_n (ctrl_rst_at_host_n),
    .rd_valid      (back_valid),
    .rd_ready      (back_ready),
    .rd_data       (back_data),
    .rd_live       ()
  );

endmodule

// ====================================================================
// mc_channel.sv        DRAM channel: queues, engine and DRAM port
// ====================================================================
module mc_channel #(
  parameter int DATA_W      = 26,
  parameter int TAG_W       = 8,
  parameter int ROW_W       = 13,
  parameter int BANK_W      = 4,
  parameter int COL_W       = 8,
  parameter int QUEUE_DEPTH = 256,
  parameter int WINDOW      = 8,
  parameter int TRACK_DEPTH = 8,
  parameter int BURST       = 2,
  parameter int RL          = 3,
  parameter int T_RCD       = 3,
  parameter int T_RP        = 3,
  parameter int T_RAS       = 8,
  parameter int T_RTP       = 2,
  parameter int T_WR        = 4,
  parameter int T_WTR       = 2,
  parameter int T_RRD       = 2,
  parameter int T_FAW       = 12,
  parameter int T_RFC       = 24,
  parameter int T_REFI      = 1950,
  localparam int CODE_W  = DATA_W + mc_pkg::secded_check_bits(DATA_W) + 1,
  localparam int LOCAL_W = ROW_W + BANK_W + COL_W,
  localparam int DQ_W    = (CODE_W + BURST - 1) / BURST,
  localparam int ADDR_W  = mc_pkg::max2(ROW_W, COL_W)
) (
  input  logic               clk_ctrl,
  input  logic               clk_div,
  input  logic               rst_ctrl_n,
  input  logic               rst_div_n,
  input  logic               por_n,

  // commands from the frontend
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic               cmd_write,
  input  logic [BANK_W-1:0]  cmd_bank,
  input  logic [ROW_W-1:0]   cmd_row,
  input  logic [COL_W-1:0]   cmd_col,
  input  logic [TAG_W-1:0]   cmd_tag,

  // coded write data from the ECC slice
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [CODE_W-1:0]  wr_code,

  // read returns to the ECC slice
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [CODE_W-1:0]  rd_code,
  output logic [TAG_W-1:0]   rd_tag,
  output logic [LOCAL_W-1:0] rd_addr,
  output logic               rd_abort,

  // DRAM pins, clk_div
  output logic [2:0]         dram_cmd,
  output logic [BANK_W-1:0]  dram_bank,
  output logic [ADDR_W-1:0]  dram_addr,
  output logic [DQ_W-1:0]    dram_dq_out,
  output logic               dram_dq_oe,
  input  logic [DQ_W-1:0]    dram_dq_in
);

  localparam int CMD_W   = 1 + BANK_W + ROW_W + COL_W + TAG_W;
  localparam int XFER_W  = 1 + BANK_W + ROW_W + COL_W + CODE_W;
  localparam int TRACK_W = TAG_W + LOCAL_W;
  localparam int TCW     = $clog2(TRACK_DEPTH + 1);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // A domain that a reset does not clear sees it only through a
  // synchronizer of its own clock, so all its registers take it at one
  // edge.
  logic ctrl_rst_n, div_rst_n, div_rst_at_ctrl_n, ctrl_rst_at_div_n;

  mc_reset_sync u_ctrl_rst_sync (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n & por_n),
    .rst_out_n (ctrl_rst_n)
  );

  mc_reset_sync u_div_rst_sync (
    .clk       (clk_div),
    .rst_in_n  (rst_div_n & por_n),
    .rst_out_n (div_rst_n)
  );

  mc_bit_sync u_div_rst_at_ctrl (
    .clk      (clk_ctrl),
    .rst_n    (ctrl_rst_n),
    .in_bits  (rst_div_n),
    .out_bits (div_rst_at_ctrl_n),
    .all_zero ()
  );

  mc_bit_sync u_ctrl_rst_at_div (
    .clk      (clk_div),
    .rst_n    (div_rst_n),
    .in_bits  (rst_ctrl_n),
    .out_bits (ctrl_rst_at_div_n),
    .all_zero ()
  );

  // ------------------------------------------------------------------
  // Command and write data queues
  // ------------------------------------------------------------------
  logic               head_valid, head_ready, head_write;
  logic [BANK_W-1:0]  head_bank;
  logic [ROW_W-1:0]   head_row;
  logic [COL_W-1:0]   head_col;
  logic [TAG_W-1:0]   head_tag;
  logic               data_valid, data_ready;
  logic [CODE_W-1:0]  data_code;

  mc_sram_fifo #(.WIDTH(CMD_W), .DEPTH(QUEUE_DEPTH)) u_cmd_queue (
    .clk       (clk_ctrl),
    .rst_n     (ctrl_rst_n),
    .clear     (1'b0),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   ({cmd_write, cmd_bank, cmd_row, cmd_col, cmd_tag}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_write, head_bank, head_row, head_col, head_tag})
  );

  mc_sram_fifo #(.WIDTH(CODE_W), .DEPTH(QUEUE_DEPTH)) u_data_queue (
    .clk       (clk_ctrl),
    .rst_n     (ctrl_rst_n),
    .clear     (1'b0),
    .in_valid  (wr_valid),
    .in_ready  (wr_ready),
    .in_data   (wr_code),
    .out_valid (data_valid),
    .out_ready (data_ready),
    .out_data  (data_code)
  );

  // ------------------------------------------------------------------
  // Issue to clk_div
  // ------------------------------------------------------------------
  logic               xfer_ready, issue;
  logic               track_in_ready, track_valid, track_pop;
  logic [TAG_W-1:0]   track_tag;
  logic [LOCAL_W-1:0] track_addr;
  logic [TCW-1:0]     track_count, abort_count;
  logic               aborting;

  assign aborting   = !div_rst_at_ctrl_n || (abort_count != '0);
  assign issue      = head_valid && !aborting && xfer_ready &&
                      (head_write ? data_valid : track_in_ready);
  assign head_ready = issue;
  assign data_ready = issue && head_write;

  logic               div_cmd_valid, div_cmd_ready, div_cmd_write;
  logic [BANK_W-1:0]  div_cmd_bank;
  logic [ROW_W-1:0]   div_cmd_row;
  logic [COL_W-1:0]   div_cmd_col;
  logic [CODE_W-1:0]  div_cmd_code;

  mc_async_fifo #(.WIDTH(XFER_W), .DEPTH(4)) u_cmd_xfer (
    .wr_clk        (clk_ctrl),
    .wr_rst_n      (ctrl_rst_n),
    .wr_peer_rst_n (div_rst_at_ctrl_n),
    .wr_valid      (issue),
    .wr_ready      (xfer_ready),
    .wr_data       ({head_write, head_bank, head_row, head_col,
                     head_write ? data_code : CODE_W'(0)}),
    .wr_live       (),
    .rd_clk        (clk_div),
    .rd_rst_n      (div_rst_n),
    .rd_peer_rst_n (ctrl_rst_at_div_n),
    .rd_valid      (div_cmd_valid),
    .rd_ready      (div_cmd_ready),
    .rd_data       ({div_cmd_write, div_cmd_bank, div_cmd_row, div_cmd_col, div_cmd_code}),
    .rd_live       ()
  );

  // Reads in flight below clk_ctrl, oldest first. Its depth bounds
  // the reads in the engine, so the return FIFO never overflows.
  mc_fifo #(.WIDTH(TRACK_W), .DEPTH(TRACK_DEPTH)) u_track (
    .clk       (clk_ctrl),
    .rst_n     (ctrl_rst_n),
    .in_valid  (issue && !head_write),
    .in_ready  (track_in_ready),
    .in_data   ({head_tag, head_row, head_bank, head_col}),
    .out_valid (track_valid),
    .out_ready (track_pop),
    .out_data  ({track_tag, track_addr}),
    .count     (track_count)
  );

  // ------------------------------------------------------------------
  // DRAM engine
  // ------------------------------------------------------------------
  logic              ret_valid, ret_live;
  logic [CODE_W-1:0] ret_code;

  mc_dram_engine #(
    .CODE_W (CODE_W),
    .ROW_W  (ROW_W),
    .BANK_W (BANK_W),
    .COL_W  (COL_W),
    .WINDOW (WINDOW),
    .BURST  (BURST),
    .RL     (RL),
    .T_RCD  (T_RCD),
    .T_RP   (T_RP),
    .T_RAS  (T_RAS),
    .T_RTP  (T_RTP),
    .T_WR   (T_WR),
    .T_WTR  (T_WTR),
    .T_RRD  (T_RRD),
    .T_FAW  (T_FAW),
    .T_RFC  (T_RFC),
    .T_REFI (T_REFI)
  ) u_engine (
    .clk_div     (clk_div),
    .div_rst_n   (div_rst_n),
    .ctrl_rst_n  (ctrl_rst_at_div_n),
    .ret_live    (ret_live),
    .cmd_valid   (div_cmd_valid),
    .cmd_ready   (div_cmd_ready),
    .cmd_write   (div_cmd_write),
    .cmd_bank    (div_cmd_bank),
    .cmd_row     (div_cmd_row),
    .cmd_col     (div_cmd_col),
    .cmd_code    (div_cmd_code),
    .ret_valid   (ret_valid),
    .ret_code    (ret_code),
    .dram_cmd    (dram_cmd),
    .dram_bank   (dram_bank),
    .dram_addr   (dram_addr),
    .dram_dq_out (dram_dq_out),
    .dram_dq_oe  (dram_dq_oe),
    .dram_dq_in  (dram_dq_in)
  );

  // ------------------------------------------------------------------
  // Read return to clk_ctrl
  // ------------------------------------------------------------------
  logic              back_valid, back_ready;
  logic [CODE_W-1:0] back_code;

  mc_async_fifo #(.WIDTH(CODE_W), .DEPTH(TRACK_DEPTH)) u_ret_xfer (
    .wr_clk        (clk_div),
    .wr_rst_n      (div_rst_n),
    .wr_peer_rst_n (ctrl_rst_at_div_n),
    .wr_valid      (ret_valid),
    .wr_ready      (),
    .wr_data       (ret_code),
    .wr_live       (ret_live),
    .rd_clk        (clk_ctrl),
    .rd_rst_n      (ctrl_rst_n),
    .rd_peer_rst_n (div_rst_at_ctrl_n),
    .rd_valid      (back_valid),
    .rd_ready      (back_ready),
    .rd_data       (back_code),
    .rd_live       ()
  );

  // Reads lost to a reset of the crossing are answered as aborted.
  logic out_ready;

  assign track_pop  = track_valid && out_ready && (aborting || back_valid);
  assign back_ready = track_pop && !aborting;

  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n)
    if (!ctrl_rst_n)                  abort_count <= '0;
    else if (!div_rst_at_ctrl_n)      abort_count <= track_count - TCW'(track_pop);
    else if (track_pop && aborting)   abort_count <= abort_count - 1'b1;

  mc_fifo #(.WIDTH(CODE_W + TRACK_W + 1), .DEPTH(2)) u_rd_out (
    .clk       (clk_ctrl),
    .rst_n     (ctrl_rst_n),
    .in_valid  (track_pop),
    .in_ready  (out_ready),
    .in_data   ({aborting ? CODE_W'(0) : back_code, track_tag, track_addr, aborting}),
    .out_valid (rd_valid),
    .out_ready (rd_ready),
    .out_data  ({rd_code, rd_tag, rd_addr, rd_abort}),
    .count     ()
  );

endmodule

// ====================================================================
// mc_ecc.sv        ECC slice of one channel
// ====================================================================
module mc_ecc #(
  parameter int DATA_W    = 26,
  parameter int TAG_W     = 8,
  parameter int ROW_W     = 13,
  parameter int BANK_W    = 4,
  parameter int COL_W     = 8,
  parameter int LOG_DEPTH = 256,
  parameter int COUNT_W   = 16,
  parameter int REPEATS   = 16,
  localparam int CHECK_W    = mc_pkg::secded_check_bits(DATA_W),
  localparam int CODE_W     = DATA_W + CHECK_W + 1,
  localparam int LOCAL_W    = ROW_W + BANK_W + COL_W,
  localparam int LOG_AW     = $clog2(LOG_DEPTH),
  localparam int LOG_ADDR_W = 3 + LOG_AW + 1
) (
  input  logic                  clk_ctrl,
  input  logic                  rst_ctrl_n,
  input  logic                  por_n,

  // write data from the frontend
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [DATA_W-1:0]     wr_data,

  // code words to the channel
  output logic                  code_valid,
  input  logic                  code_ready,
  output logic [CODE_W-1:0]     code_data,

  // read returns from the channel
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [CODE_W-1:0]     rd_code,
  input  logic [TAG_W-1:0]      rd_tag,
  input  logic [LOCAL_W-1:0]    rd_addr,
  input  logic                  rd_abort,

  // error log reads from the frontend
  input  logic                  log_valid,
  output logic                  log_ready,
  input  logic [LOG_ADDR_W-1:0] log_addr,
  input  logic [TAG_W-1:0]      log_tag,

  // responses to the frontend
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [DATA_W-1:0]     rsp_data,
  output logic [TAG_W-1:0]      rsp_tag,
  output logic [1:0]            rsp_status
);

  import mc_pkg::*;

  localparam int NBANK = 1 << BANK_W;
  localparam int LOG_W = 1 + CHECK_W + LOCAL_W;
  localparam int RSP_W = DATA_W + TAG_W + 2;
  localparam int SEEN_W = 4;

  if (LOG_W > 2 * DATA_W) begin : g_log_too_wide
    $error("mc_ecc: a log record must fit in two data words");
  end
  if (COUNT_W > DATA_W || BANK_W > LOG_AW || $clog2(CODE_W) > LOG_AW ||
      $clog2(REPEATS) > LOG_AW || SEEN_W + LOCAL_W > 2 * DATA_W) begin : g_bad_counters
    $error("mc_ecc: counters do not fit the log address space or data word");
  end

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------
  logic rst_n;

  mc_reset_sync u_rst_sync (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n & por_n),
    .rst_out_n (rst_n)
  );

  // ------------------------------------------------------------------
  // Write path
  // ------------------------------------------------------------------
  logic              enc_valid, enc_ready;
  logic [DATA_W-1:0] enc_data;
  logic [CODE_W-1:0] enc_code;

  mc_fifo #(.WIDTH(DATA_W), .DEPTH(2)) u_wr_fifo (
    .clk       (clk_ctrl),
    .rst_n     (rst_n),
    .in_valid  (wr_valid),
    .in_ready  (wr_ready),
    .in_data   (wr_data),
    .out_valid (enc_valid),
    .out_ready (enc_ready),
    .out_data  (enc_data),
    .count     ()
  );

  mc_secded_enc #(.DATA_W(DATA_W)) u_enc (
    .data (enc_data),
    .code (enc_code)
  );

  mc_fifo #(.WIDTH(CODE_W), .DEPTH(2)) u_code_fifo (
    .clk       (clk_ctrl),
    .rst_n     (rst_n),
    .in_valid  (enc_valid),
    .in_ready  (enc_ready),
    .in_data   (enc_code),
    .out_valid (code_valid),
    .out_ready (code_ready),
    .out_data  (code_data),
    .count     ()
  );

  // ------------------------------------------------------------------
  // Read path
  // ------------------------------------------------------------------
  logic               in_valid, in_ready;
  logic [CODE_W-1:0]  in_code;
  logic [TAG_W-1:0]   in_tag;
  logic [LOCAL_W-1:0] in_addr;
  logic               in_abort;

  mc_fifo #(.WIDTH(CODE_W + TAG_W + LOCAL_W + 1), .DEPTH(2)) u_rd_fifo (
    .clk       (clk_ctrl),
    .rst_n     (rst_n),
    .in_valid  (rd_valid),
    .in_ready  (rd_ready),
    .in_data   ({rd_code, rd_tag, rd_addr, rd_abort}),
    .out_valid (in_valid),
    .out_ready (in_ready),
    .out_data  ({in_code, in_tag, in_addr, in_abort}),
    .count     ()
  );

  logic [DATA_W-1:0]  dec_data;
  logic [CHECK_W-1:0] dec_syndrome;
  logic               dec_corrected, dec_uncorrectable;

  mc_secded_dec #(.DATA_W(DATA_W)) u_dec (
    .code          (in_code),
    .data          (dec_data),
    .syndrome      (dec_syndrome),
    .corrected     (dec_corrected),
    .uncorrectable (dec_uncorrectable)
  );

  // decode stage register
  logic               stage_valid;
  logic [DATA_W-1:0]  stage_data;
  logic [TAG_W-1:0]   stage_tag;
  logic [1:0]         stage_status;
  logic [CHECK_W-1:0] stage_syndrome;
  logic [LOCAL_W-1:0] stage_addr;
  logic               stage_move;

  logic               out_valid, out_ready;
  logic [RSP_W-1:0]   out_data;
  logic               reply_valid;
  logic [DATA_W-1:0]  reply_data;
  logic [TAG_W-1:0]   reply_tag;
  logic               reply_move;

  assign stage_move = stage_valid && !reply_valid && out_ready;
  assign in_ready   = !stage_valid || stage_move;

  always_ff @(posedge clk_ctrl or negedge rst_n)
    if (!rst_n)          stage_valid <= 1'b0;
    else if (in_ready)   stage_valid <= in_valid;

  always_ff @(posedge clk_ctrl)
    if (in_ready && in_valid) begin
      stage_data     <= in_abort ? '0 : dec_data;
      stage_tag      <= in_tag;
      stage_syndrome <= dec_syndrome;
      stage_addr     <= in_addr;
      stage_status   <= in_abort          ? ST_ABORT :
                        dec_uncorrectable ? ST_UNCORR :
                        dec_corrected     ? ST_CORRECTED : ST_OK;
    end

  // responses, log replies ahead of read data
  assign out_valid  = stage_valid || reply_valid;
  assign out_data   = reply_valid ? {reply_data, reply_tag, ST_OK}
                                  : {stage_data, stage_tag, stage_status};
  assign reply_move = reply_valid && out_ready;

  mc_fifo #(.WIDTH(RSP_W), .DEPTH(2)) u_rsp_fifo (
    .clk       (clk_ctrl),
    .rst_n     (rst_n),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   (out_data),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  ({rsp_data, rsp_tag, rsp_status}),
    .count     ()
  );

  // ------------------------------------------------------------------
  // Error log and counters
  // ------------------------------------------------------------------
  logic                   log_write;
  logic [LOG_AW-1:0]      log_pointer;
  logic                   log_wrapped;
  logic [COUNT_W-1:0]     corrected_total, uncorrectable_total;
  logic [COUNT_W-1:0]     bank_corrected [NBANK];
  logic [COUNT_W-1:0]     bank_uncorrectable [NBANK];
  logic [COUNT_W-1:0]     lane_count [CODE_W];
  logic [BANK_W-1:0]      stage_bank;

  assign log_write  = stage_move && (stage_status == ST_CORRECTED || stage_status == ST_UNCORR);
  assign stage_bank = stage_addr[COL_W +: BANK_W];

  function automatic logic [COUNT_W-1:0] bump(logic [COUNT_W-1:0] value);
    return (value == '1) ? value : value + 1'b1;
  endfunction

  always_ff @(posedge clk_ctrl or negedge rst_n)
    if (!rst_n) begin
      log_pointer         <= '0;
      log_wrapped         <= 1'b0;
      corrected_total     <= '0;
      uncorrectable_total <= '0;
      for (int b = 0; b < NBANK; b++) begin
        bank_corrected[b]     <= '0;
        bank_uncorrectable[b] <= '0;
      end
      for (int l = 0; l < CODE_W; l++) lane_count[l] <= '0;
    end else if (log_write) begin
      log_pointer <= log_pointer + 1'b1;
      if (log_pointer == '1) log_wrapped <= 1'b1;
      if (stage_status == ST_CORRECTED) begin
        corrected_total <= bump(corrected_total);
        bank_corrected[stage_bank] <= bump(bank_corrected[stage_bank]);
        for (int l = 0; l < CODE_W; l++)
          if (int'(stage_syndrome) == l) lane_count[l] <= bump(lane_count[l]);
      end else begin
        uncorrectable_total <= bump(uncorrectable_total);
        bank_uncorrectable[stage_bank] <= bump(bank_uncorrectable[stage_bank]);
      end
    end

  // Addresses that failed more than once point at hard errors. The
  // oldest entry is replaced when an address is not yet tracked.
  localparam int RW = (REPEATS > 1) ? $clog2(REPEATS) : 1;

  logic [REPEATS-1:0]  repeat_valid, repeat_hit;
  logic [LOCAL_W-1:0]  repeat_addr [REPEATS];
  logic [SEEN_W-1:0]   repeat_seen [REPEATS];
  logic [RW-1:0]       repeat_victim;

  always_comb
    for (int e = 0; e < REPEATS; e++)
      repeat_hit[e] = repeat_valid[e] && repeat_addr[e] == stage_addr;

  always_ff @(posedge clk_ctrl or negedge rst_n)
    if (!rst_n) begin
      repeat_valid  <= '0;
      repeat_victim <= '0;
    end else if (log_write && repeat_hit == '0) begin
      repeat_valid[repeat_victim] <= 1'b1;
      repeat_victim <= (int'(repeat_victim) == REPEATS - 1) ? '0 : repeat_victim + 1'b1;
    end

  always_ff @(posedge clk_ctrl)
    if (log_write)
      for (int e = 0; e < REPEATS; e++)
        if (repeat_hit[e]) begin
          if (repeat_seen[e] != '1) repeat_seen[e] <= repeat_seen[e] + 1'b1;
        end else if (repeat_hit == '0 && int'(repeat_victim) == e) begin
          repeat_addr[e] <= stage_addr;
          repeat_seen[e] <= SEEN_W'(1);
        end

  // log reads
  logic                  query_valid, query_ready;
  logic [LOG_ADDR_W-1:0] query_addr;
  logic [TAG_W-1:0]      query_tag;
  logic [2:0]            query_space;
  logic [LOG_AW-1:0]     query_index;
  logic                  query_part;
  logic                  log_fetch, log_fetch_pending;
  logic [LOG_W-1:0]      log_rdata;
  logic [DATA_W-1:0]     counter_value;

  mc_fifo #(.WIDTH(LOG_ADDR_W + TAG_W), .DEPTH(2)) u_log_fifo (
    .clk       (clk_ctrl),
    .rst_n     (rst_n),
    .in_valid  (log_valid),
    .in_ready  (log_ready),
    .in_data   ({log_addr, log_tag}),
    .out_valid (query_valid),
    .out_ready (query_ready),
    .out_data  ({query_addr, query_tag}),
    .count     ()
  );

  assign {query_space, query_index, query_part} = query_addr;

  always_comb begin
    counter_value = '0;
    case (query_space)
      LOG_TOTALS:
        case (query_index)
          0:       counter_value = DATA_W'(corrected_total);
          1:       counter_value = DATA_W'(uncorrectable_total);
          2:       counter_value = DATA_W'({log_wrapped, log_pointer});
          default: counter_value = '0;
        endcase
      LOG_BANK:
        for (int b = 0; b < NBANK; b++)
          if (int'(query_index) == b)
            counter_value = query_part ? DATA_W'(bank_uncorrectable[b])
                                       : DATA_W'(bank_corrected[b]);
      LOG_LANE:
        for (int l = 0; l < CODE_W; l++)
          if (int'(query_index) == l) counter_value = DATA_W'(lane_count[l]);
      LOG_REPEAT:
        for (int e = 0; e < REPEATS; e++)
          if (int'(query_index) == e && repeat_valid[e])
            counter_value = query_part ? DATA_W'({repeat_seen[e], repeat_addr[e]} >> DATA_W)
                                       : DATA_W'({repeat_seen[e], repeat_addr[e]});
      default: counter_value = '0;
    endcase
  end

  // An entry read waits for a cycle with no log write, then takes a
  // second cycle for the SRAM output.
  assign log_fetch   = query_valid && !reply_valid && !log_fetch_pending &&
                       query_space == LOG_ENTRY && !log_write;
  assign query_ready = log_fetch_pending ||
                       (query_valid && !reply_valid && query_space != LOG_ENTRY);

  always_ff @(posedge clk_ctrl or negedge rst_n)
    if (!rst_n) begin
      log_fetch_pending <= 1'b0;
      reply_valid       <= 1'b0;
    end else begin
      log_fetch_pending <= log_fetch;
      if (query_ready)     reply_valid <= 1'b1;
      else if (reply_move) reply_valid <= 1'b0;
    end

  always_ff @(posedge clk_ctrl)
    if (query_ready) begin
      reply_tag  <= query_tag;
      reply_data <= !log_fetch_pending ? counter_value :
                    query_part         ? DATA_W'(log_rdata >> DATA_W)
                                       : log_rdata[DATA_W-1:0];
    end

  mc_sram #(.DEPTH(LOG_DEPTH), .WIDTH(LOG_W)) u_log_sram (
    .clk   (clk_ctrl),
    .ce    (log_write || log_fetch),
    .we    (log_write),
    .addr  (log_write ? log_pointer : query_index),
    .wdata ({stage_status == ST_UNCORR, stage_syndrome, stage_addr}),
    .rdata (log_rdata)
  );

endmodule

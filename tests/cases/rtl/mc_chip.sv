// ====================================================================
// mc_chip.sv        Memory controller test chip, top level
// ====================================================================
module mc_chip #(
  parameter int NCH  = 4,
  parameter int MINI = 0,
  localparam int DATA_W      = (MINI != 0) ? 8   : 26,
  localparam int TAG_W       = (MINI != 0) ? 4   : 8,
  localparam int ROW_W       = (MINI != 0) ? 7   : 13,
  localparam int BANK_W      = (MINI != 0) ? 1   : 4,
  localparam int COL_W       = (MINI != 0) ? 2   : 8,
  localparam int QUEUE_DEPTH = (MINI != 0) ? 64  : 256,
  localparam int AFIFO_DEPTH = (MINI != 0) ? 4   : 16,
  localparam int SLOT_DEPTH  = (MINI != 0) ? 1   : 2,
  localparam int LOG_DEPTH   = (MINI != 0) ? 64  : 256,
  localparam int COUNT_W     = (MINI != 0) ? 8   : 16,
  localparam int REPEATS     = (MINI != 0) ? 2   : 16,
  localparam int WINDOW      = (MINI != 0) ? 2   : 8,
  localparam int TRACK_DEPTH = (MINI != 0) ? 4   : 8,
  localparam int T_REFI      = (MINI != 0) ? 250 : 1950,
  localparam int BURST       = 2,
  localparam int CH_W        = (NCH > 1) ? $clog2(NCH) : 1,
  localparam int HADDR_W     = ROW_W + BANK_W + COL_W + CH_W,
  localparam int CODE_W      = DATA_W + mc_pkg::secded_check_bits(DATA_W) + 1,
  localparam int DQ_W        = (CODE_W + BURST - 1) / BURST,
  localparam int ADDR_W      = mc_pkg::max2(ROW_W, COL_W),
  localparam int LOCAL_W     = ROW_W + BANK_W + COL_W,
  localparam int LOG_ADDR_W  = 3 + $clog2(LOG_DEPTH) + 1
) (
  // clocks and modes
  input  logic                        clk_ctrl_i,
  input  logic                        clk_byp_i,
  input  logic                        bypass_en,
  input  logic                        clk_host_i,
  output logic                        div_phase,

  // resets
  input  logic                        por_n,
  input  logic                        rst_ctrl_n,
  input  logic                        rst_div_n,
  input  logic                        rst_host_n,

  // host port
  input  logic                        host_req_valid,
  output logic                        host_req_ready,
  input  logic [1:0]                  host_req_op,
  input  logic [HADDR_W-1:0]          host_req_addr,
  input  logic [DATA_W-1:0]           host_req_data,
  input  logic [TAG_W-1:0]            host_req_tag,
  output logic                        host_rsp_valid,
  input  logic                        host_rsp_ready,
  output logic [DATA_W-1:0]           host_rsp_data,
  output logic [TAG_W-1:0]            host_rsp_tag,
  output logic [1:0]                  host_rsp_status,

  // DRAM ports
  output logic [NCH-1:0][2:0]         dram_cmd,
  output logic [NCH-1:0][BANK_W-1:0]  dram_bank,
  output logic [NCH-1:0][ADDR_W-1:0]  dram_addr,
  output logic [NCH-1:0][DQ_W-1:0]    dram_dq_out,
  output logic [NCH-1:0]              dram_dq_oe,
  input  logic [NCH-1:0][DQ_W-1:0]    dram_dq_in
);

  if (NCH != 4 && NCH != 5) begin : g_bad_nch
    $error("mc_chip: NCH must be 4 or 5");
  end

  // ------------------------------------------------------------------
  // Clock mux
  // ------------------------------------------------------------------
  logic clk_ctrl, clk_div, bypass_n;

  INVx2_ASAP7_75t_R u_clkmux_sel (
    .A (bypass_en),
    .Y (bypass_n)
  );

  AO22x2_ASAP7_75t_R u_clkmux (
    .A1 (clk_ctrl_i),
    .A2 (bypass_n),
    .B1 (clk_byp_i),
    .B2 (bypass_en),
    .Y  (clk_ctrl)
  );

  // ------------------------------------------------------------------
  // Partition nets
  // ------------------------------------------------------------------
  logic [NCH-1:0]                 cmd_valid, cmd_ready, cmd_write;
  logic [NCH-1:0][BANK_W-1:0]     cmd_bank;
  logic [NCH-1:0][ROW_W-1:0]      cmd_row;
  logic [NCH-1:0][COL_W-1:0]      cmd_col;
  logic [NCH-1:0][TAG_W-1:0]      cmd_tag;

  logic [NCH-1:0]                 wr_valid, wr_ready;
  logic [NCH-1:0][DATA_W-1:0]     wr_data;
  logic [NCH-1:0]                 log_valid, log_ready;
  logic [NCH-1:0][LOG_ADDR_W-1:0] log_addr;
  logic [NCH-1:0][TAG_W-1:0]      log_tag;
  logic [NCH-1:0]                 rsp_valid, rsp_ready;
  logic [NCH-1:0][DATA_W-1:0]     rsp_data;
  logic [NCH-1:0][TAG_W-1:0]      rsp_tag;
  logic [NCH-1:0][1:0]            rsp_status;

  logic [NCH-1:0]                 code_valid, code_ready;
  logic [NCH-1:0][CODE_W-1:0]     code_data;
  logic [NCH-1:0]                 rd_valid, rd_ready, rd_abort;
  logic [NCH-1:0][CODE_W-1:0]     rd_code;
  logic [NCH-1:0][TAG_W-1:0]      rd_tag;
  logic [NCH-1:0][LOCAL_W-1:0]    rd_addr;

  // ------------------------------------------------------------------
  // Frontend
  // ------------------------------------------------------------------
  mc_frontend #(
    .NCH         (NCH),
    .DATA_W      (DATA_W),
    .TAG_W       (TAG_W),
    .ROW_W       (ROW_W),
    .BANK_W      (BANK_W),
    .COL_W       (COL_W),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .AFIFO_DEPTH (AFIFO_DEPTH),
    .SLOT_DEPTH  (SLOT_DEPTH),
    .LOG_DEPTH   (LOG_DEPTH)
  ) u_fe (
    .clk_host        (clk_host_i),
    .clk_ctrl        (clk_ctrl),
    .rst_host_n      (rst_host_n),
    .rst_ctrl_n      (rst_ctrl_n),
    .por_n           (por_n),
    .clk_div_o       (clk_div),
    .div_phase       (div_phase),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_op     (host_req_op),
    .host_req_addr   (host_req_addr),
    .host_req_data   (host_req_data),
    .host_req_tag    (host_req_tag),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_status (host_rsp_status),
    .ch_cmd_valid    (cmd_valid),
    .ch_cmd_ready    (cmd_ready),
    .ch_cmd_write    (cmd_write),
    .ch_cmd_bank     (cmd_bank),
    .ch_cmd_row      (cmd_row),
    .ch_cmd_col      (cmd_col),
    .ch_cmd_tag      (cmd_tag),
    .ecc_wr_valid    (wr_valid),
    .ecc_wr_ready    (wr_ready),
    .ecc_wr_data     (wr_data),
    .ecc_log_valid   (log_valid),
    .ecc_log_ready   (log_ready),
    .ecc_log_addr    (log_addr),
    .ecc_log_tag     (log_tag),
    .ecc_rsp_valid   (rsp_valid),
    .ecc_rsp_ready   (rsp_ready),
    .ecc_rsp_data    (rsp_data),
    .ecc_rsp_tag     (rsp_tag),
    .ecc_rsp_status  (rsp_status)
  );

  // ------------------------------------------------------------------
  // Channels and ECC slices
  // ------------------------------------------------------------------
  // Written out per channel so that the partitions keep the instance
  // names u_ecc<k> and u_ch<k> at the top.
`define MC_SLICE(k)                                                   \
  mc_ecc #(                                                           \
    .DATA_W    (DATA_W),                                              \
    .TAG_W     (TAG_W),                                               \
    .ROW_W     (ROW_W),                                               \
    .BANK_W    (BANK_W),                                              \
    .COL_W     (COL_W),                                               \
    .LOG_DEPTH (LOG_DEPTH),                                           \
    .COUNT_W   (COUNT_W),                                             \
    .REPEATS   (REPEATS)                                              \
  ) u_ecc``k (                                                        \
    .clk_ctrl   (clk_ctrl),                                           \
    .rst_ctrl_n (rst_ctrl_n),                                         \
    .por_n      (por_n),                                              \
    .wr_valid   (wr_valid[k]),                                        \
    .wr_ready   (wr_ready[k]),                                        \
    .wr_data    (wr_data[k]),                                         \
    .code_valid (code_valid[k]),                                      \
    .code_ready (code_ready[k]),                                      \
    .code_data  (code_data[k]),                                       \
    .rd_valid   (rd_valid[k]),                                        \
    .rd_ready   (rd_ready[k]),                                        \
    .rd_code    (rd_code[k]),                                         \
    .rd_tag     (rd_tag[k]),                                          \
    .rd_addr    (rd_addr[k]),                                         \
    .rd_abort   (rd_abort[k]),                                        \
    .log_valid  (log_valid[k]),                                       \
    .log_ready  (log_ready[k]),                                       \
    .log_addr   (log_addr[k]),                                        \
    .log_tag    (log_tag[k]),                                         \
    .rsp_valid  (rsp_valid[k]),                                       \
    .rsp_ready  (rsp_ready[k]),                                       \
    .rsp_data   (rsp_data[k]),                                        \
    .rsp_tag    (rsp_tag[k]),                                         \
    .rsp_status (rsp_status[k])                                       \
  );                                                                  \
                                                                      \
  mc_channel #(                                                       \
    .DATA_W      (DATA_W),                                            \
    .TAG_W       (TAG_W),                                             \
    .ROW_W       (ROW_W),                                             \
    .BANK_W      (BANK_W),                                            \
    .COL_W       (COL_W),                                             \
    .QUEUE_DEPTH (QUEUE_DEPTH),                                       \
    .WINDOW      (WINDOW),                                            \
    .TRACK_DEPTH (TRACK_DEPTH),                                       \
    .BURST       (BURST),                                             \
    .T_REFI      (T_REFI)                                             \
  ) u_ch``k (                                                         \
    .clk_ctrl    (clk_ctrl),                                          \
    .clk_div     (clk_div),                                           \
    .rst_ctrl_n  (rst_ctrl_n),                                        \
    .rst_div_n   (rst_div_n),                                         \
    .por_n       (por_n),                                             \
    .cmd_valid   (cmd_valid[k]),                                      \
    .cmd_ready   (cmd_ready[k]),                                      \
    .cmd_write   (cmd_write[k]),                                      \
    .cmd_bank    (cmd_bank[k]),                                       \
    .cmd_row     (cmd_row[k]),                                        \
    .cmd_col     (cmd_col[k]),                                        \
    .cmd_tag     (cmd_tag[k]),                                        \
    .wr_valid    (code_valid[k]),                                     \
    .wr_ready    (code_ready[k]),                                     \
    .wr_code     (code_data[k]),                                      \
    .rd_valid    (rd_valid[k]),                                       \
    .rd_ready    (rd_ready[k]),                                       \
    .rd_code     (rd_code[k]),                                        \
    .rd_tag      (rd_tag[k]),                                         \
    .rd_addr     (rd_addr[k]),                                        \
    .rd_abort    (rd_abort[k]),                                       \
    .dram_cmd    (dram_cmd[k]),                                       \
    .dram_bank   (dram_bank[k]),                                      \
    .dram_addr   (dram_addr[k]),                                      \
    .dram_dq_out (dram_dq_out[k]),                                    \
    .dram_dq_oe  (dram_dq_oe[k]),                                     \
    .dram_dq_in  (dram_dq_in[k])                                      \
  );

  `MC_SLICE(0)
  `MC_SLICE(1)
  `MC_SLICE(2)
  `MC_SLICE(3)

  // A generate scope cannot be avoided here, so the fifth pair is
  // named g_ch4.u_ecc4 and g_ch4.u_ch4.
  if (NCH == 5) begin : g_ch4
    `MC_SLICE(4)
  end

`undef MC_SLICE

endmodule

// ====================================================================
// mc_async_fifo.sv        Gray-pointer FIFO between two clocks
// ====================================================================
// A reset of either domain empties both ends. The write end announces
// a slot in the same edge that writes it, and the reader sees the
// announcement three of its own edges later, so the slot has settled.
module mc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_peer_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_live,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_peer_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_live
);

  localparam int AW = $clog2(DEPTH);

  if (DEPTH < 4 || (1 << AW) != DEPTH) begin : g_bad_depth
    $error("mc_async_fifo: DEPTH must be a power of two, at least 4");
  end

  logic [WIDTH-1:0] slots [DEPTH];
  logic [1:0]       wr_state, rd_state;
  logic [AW:0]      wr_note, rd_note;
  logic [AW:0]      wr_count, rd_count, wr_seen, rd_seen;
  logic             push, pop;

  // write end
  assign wr_ready = wr_live && ((wr_count ^ wr_seen) != {1'b1, {AW{1'b0}}});
  assign push     = wr_valid && wr_ready;

  mc_xing_end #(.AW(AW)) u_wr_end (
    .clk        (wr_clk),
    .rst_n      (wr_rst_n),
    .peer_rst_n (wr_peer_rst_n),
    .step       (push),
    .peer_state (rd_state),
    .peer_note  (rd_note),
    .state      (wr_state),
    .note       (wr_note),
    .count      (wr_count),
    .seen       (wr_seen),
    .live       (wr_live)
  );

  always_ff @(posedge wr_clk)
    if (push) slots[wr_count[AW-1:0]] <= wr_data;

  // read end
  assign rd_valid = rd_live && (rd_count != rd_seen);
  assign rd_data  = slots[rd_count[AW-1:0]];
  assign pop      = rd_valid && rd_ready;

  mc_xing_end #(.AW(AW)) u_rd_end (
    .clk        (rd_clk),
    .rst_n      (rd_rst_n),
    .peer_rst_n (rd_peer_rst_n),
    .step       (pop),
    .peer_state (wr_state),
    .peer_note  (wr_note),
    .state      (rd_state),
    .note       (rd_note),
    .count      (rd_count),
    .seen       (rd_seen),
    .live       (rd_live)
  );

endmodule

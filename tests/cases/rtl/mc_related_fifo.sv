// ====================================================================
// mc_related_fifo.sv        FIFO between clk_ctrl and clk_div
// ====================================================================
// The two clocks come from one source, so the binary pointers cross
// without synchronizers and every path is timed as an ordinary one.
// Each side compares its own pointer with a registered copy of the
// other side's, so a path between the clocks is one register to one
// register. The lag of the read clock behind the write clock (or the
// reverse) then costs no logic depth, and the flags only turn one
// cycle later: full and empty stay conservative.
module mc_related_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  if (DEPTH < 2 || (1 << AW) != DEPTH) begin : g_bad_depth
    $error("mc_related_fifo: DEPTH must be a power of two, at least 2");
  end

  logic [WIDTH-1:0] slots [DEPTH];
  logic [AW:0]      wr_pointer, rd_pointer;
  logic [AW:0]      rd_pointer_seen, wr_pointer_seen;
  logic             push, pop;

  // Copies of the other side's pointer, one register each
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) rd_pointer_seen <= '0;
    else           rd_pointer_seen <= rd_pointer;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) wr_pointer_seen <= '0;
    else           wr_pointer_seen <= wr_pointer;

  assign wr_ready = wr_rst_n &&
                    ((wr_pointer ^ rd_pointer_seen) != {1'b1, {AW{1'b0}}});
  assign push     = wr_valid && wr_ready;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) wr_pointer <= '0;
    else if (push) wr_pointer <= wr_pointer + 1'b1;

  always_ff @(posedge wr_clk)
    if (push) slots[wr_pointer[AW-1:0]] <= wr_data;

  assign rd_valid = rd_rst_n && (rd_pointer != wr_pointer_seen);
  assign rd_data  = slots[rd_pointer[AW-1:0]];
  assign pop      = rd_valid && rd_ready;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) rd_pointer <= '0;
    else if (pop)  rd_pointer <= rd_pointer + 1'b1;

endmodule

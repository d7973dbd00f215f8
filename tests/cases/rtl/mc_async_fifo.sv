// ====================================================================
// mc_async_fifo.sv        Gray-pointer FIFO between unrelated clocks
// ====================================================================
module mc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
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

  if (DEPTH < 4 || (1 << AW) != DEPTH) begin : g_bad_depth
    $error("mc_async_fifo: DEPTH must be a power of two, at least 4");
  end

  logic [WIDTH-1:0] slots [DEPTH];
  logic [AW:0]      wr_bin, wr_gray, wr_gray_sync;
  logic [AW:0]      rd_bin, rd_gray, rd_gray_sync;
  logic [AW:0]      wr_bin_next, rd_bin_next;
  logic             push, pop;

  function automatic logic [AW:0] to_gray(logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side
  assign wr_ready    = wr_rst_n &&
                       (wr_gray != {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]});
  assign push        = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + (AW+1)'(push);

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end

  always_ff @(posedge wr_clk)
    if (push) slots[wr_bin[AW-1:0]] <= wr_data;

  mc_bit_sync #(.WIDTH(AW+1)) u_rd_gray_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .in_bits  (rd_gray),
    .out_bits (rd_gray_sync)
  );

  // read side
  assign rd_valid    = rd_rst_n && (rd_gray != wr_gray_sync);
  assign rd_data     = slots[rd_bin[AW-1:0]];
  assign pop         = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + (AW+1)'(pop);

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end

  mc_bit_sync #(.WIDTH(AW+1)) u_wr_gray_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .in_bits  (wr_gray),
    .out_bits (wr_gray_sync)
  );

endmodule

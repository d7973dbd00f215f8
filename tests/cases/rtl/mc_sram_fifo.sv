// ====================================================================
// mc_sram_fifo.sv        FIFO on a single-port SRAM
// ====================================================================
// The SRAM does one access a cycle. A refill read wins over a write,
// so the input stalls for that cycle. Words go straight to the
// two-entry output buffer while the SRAM is empty.
module mc_sram_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int AW = $clog2(DEPTH);

  logic [AW-1:0]    sram_head, sram_tail;
  logic [AW:0]      stored;
  logic             fetch_pending;
  logic [WIDTH-1:0] sram_rdata;

  logic [WIDTH-1:0] buffer [2];
  logic [1:0]       buffer_count;
  logic             buffer_head, buffer_tail;

  logic push, pop, fetch, bypass, store, buffer_write;

  // access choice
  assign pop      = out_valid && out_ready;
  assign fetch    = (stored != '0) && (buffer_count + 2'(fetch_pending) < 2'd2);
  assign in_ready = rst_n && !clear && !fetch && (stored < (AW+1)'(DEPTH));
  assign push     = in_valid && in_ready;
  assign bypass   = push && (stored == '0) && !fetch_pending && (buffer_count < 2'd2);
  assign store    = push && !bypass;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sram_head     <= '0;
      sram_tail     <= '0;
      stored        <= '0;
      fetch_pending <= 1'b0;
    end else if (clear) begin
      sram_head     <= '0;
      sram_tail     <= '0;
      stored        <= '0;
      fetch_pending <= 1'b0;
    end else begin
      if (store) sram_tail <= sram_tail + 1'b1;
      if (fetch) sram_head <= sram_head + 1'b1;
      stored        <= stored + (AW+1)'(store) - (AW+1)'(fetch);
      fetch_pending <= fetch;
    end

  mc_sram #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_sram (
    .clk   (clk),
    .ce    (fetch || store),
    .we    (store),
    .addr  (store ? sram_tail : sram_head),
    .wdata (in_data),
    .rdata (sram_rdata)
  );

  // output buffer
  assign buffer_write = fetch_pending || bypass;
  assign out_valid    = (buffer_count != 2'd0);
  assign out_data     = buffer[buffer_head];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else if (clear) begin
      buffer_count <= 2'd0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else begin
      if (buffer_write) buffer_tail <= ~buffer_tail;
      if (pop)          buffer_head <= ~buffer_head;
      buffer_count <= buffer_count + 2'(buffer_write) - 2'(pop);
    end

  always_ff @(posedge clk)
    if (buffer_write) buffer[buffer_tail] <= fetch_pending ? sram_rdata : in_data;

endmodule

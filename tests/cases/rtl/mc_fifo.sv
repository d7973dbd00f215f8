// ====================================================================
// mc_fifo.sv        Single-clock register FIFO
// ====================================================================
// in_ready depends only on state, so it never forms a path from
// out_ready to in_ready.
module mc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int CW   = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [CW-1:0]    count
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] slots [DEPTH];
  logic [PW-1:0]    head, tail;
  logic             push, pop;

  assign in_ready  = rst_n && (count < CW'(DEPTH));
  assign out_valid = (count != '0);
  assign out_data  = slots[head];
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  function automatic logic [PW-1:0] advance(logic [PW-1:0] pointer);
    return (pointer == PW'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) tail <= advance(tail);
      if (pop)  head <= advance(head);
      count <= count + CW'(push) - CW'(pop);
    end

  always_ff @(posedge clk)
    if (push) slots[tail] <= in_data;

endmodule

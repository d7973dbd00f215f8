// ====================================================================
// rdc_no_reset.sv        Registers without an asynchronous clear
// ====================================================================
module rdc_no_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] d,
  output logic [3:0] q
);

  always_ff @(posedge clk)
    if (!rst_n) q <= '0;
    else        q <= d;

endmodule

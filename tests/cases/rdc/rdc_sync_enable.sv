// ====================================================================
// rdc_sync_enable.sv        clk_a reset enables a clk_b register
// ====================================================================
module rdc_sync_enable (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic [7:0] data_b,
  output logic [7:0] hold_b
);

  logic a_rst_n, b_rst_n;

  rdc_reset_sync u_a_sync (
    .clk       (clk_a),
    .rst_in_n  (rst_a_n),
    .rst_out_n (a_rst_n)
  );

  rdc_reset_sync u_b_sync (
    .clk       (clk_b),
    .rst_in_n  (rst_b_n),
    .rst_out_n (b_rst_n)
  );

  // The enable falls as soon as rst_a_n is asserted, in any phase of clk_b.
  always_ff @(posedge clk_b or negedge b_rst_n)
    if (!b_rst_n)     hold_b <= '0;
    else if (a_rst_n) hold_b <= data_b;

endmodule

// ====================================================================
// rdc_cleared_data.sv        clk_a register cleared under a clk_b synchronizer
// ====================================================================
module rdc_cleared_data (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  output logic seen_b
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

  logic toggle_a, armed_a, sync_b;

  always_ff @(posedge clk_a or negedge a_rst_n)
    if (!a_rst_n) begin
      toggle_a <= 1'b0;
      armed_a  <= 1'b0;
    end else begin
      toggle_a <= ~toggle_a;
      armed_a  <= 1'b1;
    end

  // Logic in front of the first stage is not a synchronizer input, so
  // the clear of either register reaches clk_b unsynchronized.
  always_ff @(posedge clk_b or negedge b_rst_n)
    if (!b_rst_n) {seen_b, sync_b} <= 2'b00;
    else          {seen_b, sync_b} <= {sync_b, toggle_a & armed_a};

endmodule

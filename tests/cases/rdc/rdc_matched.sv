// ====================================================================
// rdc_matched.sv        Crossing with matching clears and a pad synchronizer
// ====================================================================
module rdc_matched (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  output logic       seen_b,
  output logic [3:0] count_b
);

  logic a_rst_n, b_rst_n, ab_rst_n;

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

  // The reader of clk_a data clears on either reset.
  rdc_reset_sync u_ab_sync (
    .clk       (clk_b),
    .rst_in_n  (rst_a_n & rst_b_n),
    .rst_out_n (ab_rst_n)
  );

  logic toggle_a, sync_b;

  always_ff @(posedge clk_a or negedge a_rst_n)
    if (!a_rst_n) toggle_a <= 1'b0;
    else          toggle_a <= ~toggle_a;

  always_ff @(posedge clk_b or negedge ab_rst_n)
    if (!ab_rst_n) {seen_b, sync_b} <= 2'b00;
    else           {seen_b, sync_b} <= {sync_b, toggle_a};

  // rst_a_n is sampled as data, so clk_b logic sees it only after two edges.
  logic a_up_b, a_up_sync_b;

  always_ff @(posedge clk_b or negedge b_rst_n)
    if (!b_rst_n) {a_up_b, a_up_sync_b} <= 2'b00;
    else          {a_up_b, a_up_sync_b} <= {a_up_sync_b, rst_a_n};

  always_ff @(posedge clk_b or negedge b_rst_n)
    if (!b_rst_n)     count_b <= '0;
    else if (!a_up_b) count_b <= '0;
    else              count_b <= count_b + 1'b1;

endmodule

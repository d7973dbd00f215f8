// ====================================================================
// rdc_kit_cells.sv        Reset merged in a kit gate, read by one domain
// ====================================================================
module rdc_kit_cells (
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic [3:0] data_b,
  output logic [3:0] hold_b
);

  logic clk_b_buf, rst_ab_n, ab_rst_n, b_rst_n, valid_ab;

  BUFx4_ASAP7_75t_R u_clk_buf (
    .A (clk_b),
    .Y (clk_b_buf)
  );

  AND2x2_ASAP7_75t_R u_rst_and (
    .A (rst_a_n),
    .B (rst_b_n),
    .Y (rst_ab_n)
  );

  rdc_reset_sync u_ab_sync (
    .clk       (clk_b_buf),
    .rst_in_n  (rst_ab_n),
    .rst_out_n (ab_rst_n)
  );

  rdc_reset_sync u_b_sync (
    .clk       (clk_b_buf),
    .rst_in_n  (rst_b_n),
    .rst_out_n (b_rst_n)
  );

  always_ff @(posedge clk_b_buf or negedge ab_rst_n)
    if (!ab_rst_n) valid_ab <= 1'b0;
    else           valid_ab <= 1'b1;

  always_ff @(posedge clk_b_buf or negedge b_rst_n)
    if (!b_rst_n)      hold_b <= '0;
    else if (valid_ab) hold_b <= data_b;

endmodule

// ====================================================================
// rdc_kit_flop.sv        Kit flip-flop beside a cleared register
// ====================================================================
module rdc_kit_flop (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q_n,
  output logic q
);

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (d),
    .QN  (q_n)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= 1'b0;
    else        q <= d;

endmodule

// ====================================================================
// mc_bit_sync.sv        Two-stage synchronizer for a bus of bits
// ====================================================================
module mc_bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] out_bits
);

  logic [WIDTH-1:0] sync_stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {out_bits, sync_stage} <= '0;
    else        {out_bits, sync_stage} <= {sync_stage, in_bits};

endmodule

// ====================================================================
// mc_bit_sync.sv        Synchronizer for a bus of bits
// ====================================================================
module mc_bit_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] out_bits,
  output logic             all_zero
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int s = 0; s < STAGES; s++) sync_stage[s] <= '0;
    else begin
      sync_stage[0] <= in_bits;
      for (int s = 1; s < STAGES; s++) sync_stage[s] <= sync_stage[s-1];
    end

  assign out_bits = sync_stage[STAGES-1];

  always_comb begin
    all_zero = 1'b1;
    for (int s = 0; s < STAGES; s++)
      if (sync_stage[s] != '0) all_zero = 1'b0;
  end

endmodule

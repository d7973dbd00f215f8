// ====================================================================
// rdc_reset_sync.sv        Reset synchronizer for the crossing cases
// ====================================================================
module rdc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic sync_stage;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n) {rst_out_n, sync_stage} <= 2'b00;
    else           {rst_out_n, sync_stage} <= {sync_stage, 1'b1};

endmodule

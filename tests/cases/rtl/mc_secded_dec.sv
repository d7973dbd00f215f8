// ====================================================================
// mc_secded_dec.sv        Extended Hamming decoder and corrector
// ====================================================================
module mc_secded_dec #(
  parameter int DATA_W  = 26,
  localparam int CHECK_W = mc_pkg::secded_check_bits(DATA_W),
  localparam int CODE_W  = DATA_W + CHECK_W + 1
) (
  input  logic [CODE_W-1:0]  code,
  output logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] syndrome,
  output logic               corrected,
  output logic               uncorrectable
);

  logic             parity_error;
  logic [CODE_W-1:0] fixed;

  always_comb begin
    syndrome = '0;
    for (int r = 0; r < CHECK_W; r++)
      for (int p = 1; p < CODE_W; p++)
        if (((p >> r) & 1) == 1)
          syndrome[r] = syndrome[r] ^ code[p];
  end

  // An odd error count pointing past the word is three or more errors.
  assign parity_error  = ^code;
  assign corrected     = parity_error && (int'(syndrome) < CODE_W);
  assign uncorrectable = (!parity_error && syndrome != '0) ||
                         (parity_error && int'(syndrome) >= CODE_W);

  always_comb begin
    for (int p = 0; p < CODE_W; p++)
      fixed[p] = code[p] ^ (corrected && int'(syndrome) == p);
    for (int i = 0; i < DATA_W; i++)
      data[i] = fixed[mc_pkg::secded_data_pos(i)];
  end

endmodule

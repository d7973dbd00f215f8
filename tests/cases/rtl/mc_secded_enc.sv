// ====================================================================
// mc_secded_enc.sv        Extended Hamming encoder
// ====================================================================
// Bit 0 of the code word is the overall parity. Bit p (p >= 1) is
// Hamming position p, with check bits at the powers of two.
module mc_secded_enc #(
  parameter int DATA_W  = 26,
  localparam int CHECK_W = mc_pkg::secded_check_bits(DATA_W),
  localparam int CODE_W  = DATA_W + CHECK_W + 1
) (
  input  logic [DATA_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  always_comb begin
    code = '0;
    for (int i = 0; i < DATA_W; i++)
      code[mc_pkg::secded_data_pos(i)] = data[i];

    for (int r = 0; r < CHECK_W; r++)
      for (int p = 1; p < CODE_W; p++)
        if (((p >> r) & 1) == 1 && p != (1 << r))
          code[1 << r] = code[1 << r] ^ code[p];

    code[0] = ^code[CODE_W-1:1];
  end

endmodule

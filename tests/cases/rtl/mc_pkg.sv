// ====================================================================
// mc_pkg.sv        Shared codes and SECDED sizing
// ====================================================================
package mc_pkg;

  // host opcodes, bit 1 set reads the error log
  localparam logic [1:0] OP_WRITE = 2'd1;

  // response status
  localparam logic [1:0] ST_OK        = 2'd0;
  localparam logic [1:0] ST_CORRECTED = 2'd1;
  localparam logic [1:0] ST_UNCORR    = 2'd2;
  localparam logic [1:0] ST_ABORT     = 2'd3;

  // DRAM commands
  localparam logic [2:0] DC_NOP  = 3'd0;
  localparam logic [2:0] DC_ACT  = 3'd1;
  localparam logic [2:0] DC_RD   = 3'd2;
  localparam logic [2:0] DC_WR   = 3'd3;
  localparam logic [2:0] DC_PRE  = 3'd4;
  localparam logic [2:0] DC_PREA = 3'd5;
  localparam logic [2:0] DC_REF  = 3'd6;

  // error log address spaces
  localparam logic [2:0] LOG_ENTRY  = 3'd0;
  localparam logic [2:0] LOG_TOTALS = 3'd1;
  localparam logic [2:0] LOG_BANK   = 3'd2;
  localparam logic [2:0] LOG_LANE   = 3'd3;
  localparam logic [2:0] LOG_REPEAT = 3'd4;

  // Hamming check bits, the overall parity bit not included
  function automatic int secded_check_bits(int data_width);
    int check = 1;
    while ((1 << check) < data_width + check + 1) check++;
    return check;
  endfunction

  // Hamming position of a data bit, skipping powers of two
  function automatic int secded_data_pos(int index);
    int position = 0;
    int seen = -1;
    while (seen < index) begin
      position++;
      if ((position & (position - 1)) != 0) seen++;
    end
    return position;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

endpackage

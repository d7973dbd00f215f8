// ====================================================================
// mc_sram.sv        Single-port SRAM built from fakeram7 macros
// ====================================================================
module mc_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32,
  localparam int AW   = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [AW-1:0]    addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // macro choice by depth, macros side by side for wide words
  localparam int MACRO_W = (DEPTH == 64) ? 21 :
                           (WIDTH > 32 && WIDTH <= 34) ? 34 : 32;
  localparam int COUNT   = (WIDTH + MACRO_W - 1) / MACRO_W;

  logic [COUNT*MACRO_W-1:0] wide_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  // the last macro may have unused bits
  logic [COUNT*MACRO_W-1:0] wide_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wide_wdata = (COUNT*MACRO_W)'(wdata);
  assign rdata      = wide_rdata[WIDTH-1:0];

  for (genvar i = 0; i < COUNT; i++) begin : g_macro
    if (DEPTH == 64) begin : g_64x21
      fakeram7_64x21 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wide_wdata[i*MACRO_W +: MACRO_W]),
        .rd_out  (wide_rdata[i*MACRO_W +: MACRO_W])
      );
    end else if (DEPTH == 256 && MACRO_W == 34) begin : g_256x34
      fakeram7_256x34 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wide_wdata[i*MACRO_W +: MACRO_W]),
        .rd_out  (wide_rdata[i*MACRO_W +: MACRO_W])
      );
    end else if (DEPTH == 256) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wide_wdata[i*MACRO_W +: MACRO_W]),
        .rd_out  (wide_rdata[i*MACRO_W +: MACRO_W])
      );
    end else begin : g_none
      $error("mc_sram: no fakeram7 macro is %0d words deep", DEPTH);
    end
  end

endmodule

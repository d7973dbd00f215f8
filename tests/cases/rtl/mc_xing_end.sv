// ====================================================================
// mc_xing_end.sv        One end of a clock-crossing FIFO
// ====================================================================
// Each end is cleared at once by its own domain's reset. It stops on
// the other domain's reset only as its own clock sees it (peer_rst_n,
// synchronized outside), or on the other end's state. An end empties
// its pointer only once the other end has stopped, and both restart
// together, so neither end ever compares against a pointer that is
// being cleared.
module mc_xing_end #(
  parameter int AW = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        peer_rst_n,
  input  logic        step,
  input  logic [1:0]  peer_state,
  input  logic [AW:0] peer_note,
  output logic [1:0]  state,
  output logic [AW:0] note,
  output logic [AW:0] count,
  output logic [AW:0] seen,
  output logic        live
);

  // The state is read across the clocks, so each move changes one bit.
  localparam logic [1:0] XS_RUN   = 2'b00;
  localparam logic [1:0] XS_BLOCK = 2'b01;
  localparam logic [1:0] XS_CLEAR = 2'b11;
  localparam logic [1:0] XS_READY = 2'b10;

  logic [1:0]  next_state, peer_state_sync;
  logic [AW:0] count_next, note_sync;
  logic        note_quiet;

  // The note takes one stage more than the state, so the other end
  // already reads this one as stopped when a cleared pointer arrives.
  mc_bit_sync #(.WIDTH(2), .STAGES(2)) u_state_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_bits  (peer_state),
    .out_bits (peer_state_sync),
    .all_zero ()
  );

  mc_bit_sync #(.WIDTH(AW+1), .STAGES(3)) u_note_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_bits  (peer_note),
    .out_bits (note_sync),
    .all_zero (note_quiet)
  );

  always_comb begin
    next_state = state;
    unique case (state)
      XS_RUN:
        if (!peer_rst_n || peer_state_sync == XS_BLOCK || peer_state_sync == XS_CLEAR)
          next_state = XS_BLOCK;
      XS_BLOCK:
        if (peer_state_sync != XS_RUN)
          next_state = XS_CLEAR;
      XS_CLEAR:
        if (peer_rst_n && note_quiet &&
            (peer_state_sync == XS_CLEAR || peer_state_sync == XS_READY))
          next_state = XS_READY;
      XS_READY:
        if (!peer_rst_n || peer_state_sync == XS_BLOCK)
          next_state = XS_CLEAR;
        else if (peer_state_sync == XS_RUN || peer_state_sync == XS_READY)
          next_state = XS_RUN;
    endcase
  end

  assign live       = (state == XS_RUN) && peer_rst_n;
  assign count_next = (next_state == XS_CLEAR) ? '0 : count + (AW+1)'(step);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= XS_BLOCK;
      count <= '0;
      note  <= '0;
    end else begin
      state <= next_state;
      count <= count_next;
      note  <= count_next ^ (count_next >> 1);
    end

  always_comb begin
    seen[AW] = note_sync[AW];
    for (int b = AW - 1; b >= 0; b--) seen[b] = seen[b+1] ^ note_sync[b];
  end

endmodule

// ==============================================================
// scan_shift_tb.sv: shift through every scan chain of the tile
// ==============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 12;
  parameter int CYCLES = 4000;

  // ============================================================
  // Tile in shift mode
  // ============================================================

  // Functional inputs are held at 0 and scan_en at 1, so every gate
  // in the tile is open and every scan flop takes SI.
  logic              clk      = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  tvm_tile dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_wake         (1'b0),
    .in_valid        (1'b0),
    .in_kind         (2'b00),
    .in_data         (132'h0),
    .drain_grant     (1'b0),
    .drain_job_valid (),
    .drain_job_words (),
    .drain_valid     (),
    .drain_record    (),
    .stat_drop       ()
  );

  // ============================================================
  // Pattern and strobe
  // ============================================================

  // A 64-bit xorshift gives the next bit of every chain. scan_out is
  // strobed and scan_in changed on the falling edge before each rising
  // edge, as a tester does.
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  initial begin
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      state   = state ^ (state << 13);
      state   = state ^ (state >> 7);
      state   = state ^ (state << 17);
      scan_in = state[CHAINS-1:0];
      $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
    end
    $display("DONE");
    $finish;
  end

endmodule

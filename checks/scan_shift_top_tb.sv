// ==============================================================
// scan_shift_top_tb.sv: shift through every scan chain of the top
// ==============================================================

`timescale 1ns / 1ps

module scan_shift_top_tb;

  parameter int CHAINS = 184;
  parameter int CYCLES = 4000;

  localparam int WORDS = (CHAINS + 63) / 64;

  // ============================================================
  // Top in shift mode
  // ============================================================

  // The tester drives clk and pclk with one shift clock, so the APB
  // chain shifts on the same edges as the core chains. Resets are
  // held inactive, scan_en at 1 and every functional input at 0.
  logic              clk      = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  tvm_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .quad_valid  (4'h0),
    .quad_data   (640'h0),
    .quad_ready  (),
    .rec_valid   (),
    .rec_data    (),
    .rec_ready   (1'b0),
    .pclk        (clk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ============================================================
  // Pattern and strobe
  // ============================================================

  // Successive steps of a 64-bit xorshift fill the chains 64 at a
  // time. scan_out is strobed and scan_in changed on the falling edge
  // before each rising edge, as a tester does.
  logic [63:0]         state = 64'h9e37_79b9_7f4a_7c15;
  logic [WORDS*64-1:0] pattern;

  initial begin
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int word = 0; word < WORDS; word++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        pattern[word*64 +: 64] = state;
      end
      scan_in = pattern[CHAINS-1:0];
      $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
    end
    $display("DONE");
    $finish;
  end

endmodule

// ==============================================================
// latency_tb.sv: quad acceptance to bitmap set, every tile
// ==============================================================

`timescale 1ns / 1ps

module latency_tb;

  parameter int NUM_TILES = 12;

  localparam int SCAN_CHAINS  = NUM_TILES * 12 + 40;
  localparam int EDGE_LIMIT   = 64;
  localparam int QUIET_CYCLES = 40;

  // ============================================================
  // Clocks and ports
  // ============================================================

  logic                   clk         = 1'b0;
  logic                   pclk        = 1'b0;
  logic                   rst_n       = 1'b0;
  logic                   presetn     = 1'b0;
  logic [3:0]             quad_valid  = '0;
  logic [639:0]           quad_data   = '0;
  logic                   quad_ready;
  logic                   rec_valid;
  logic [63:0]            rec_data;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk  = ~clk;
  always #5   pclk = ~pclk;

  tvm_top #(
    .NUM_TILES (NUM_TILES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_ready  (quad_ready),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ============================================================
  // Bitmap probes
  // ============================================================

  // A quad at u = v = 0.5 of a 128 x 128 texture with zero differences
  // is level 0 and sets columns 7 and 8 in words 7 and 8.
  localparam logic [15:0] UV_HALF  = 16'h8000;
  localparam logic [15:0] SET_MASK = 16'h0180;

  logic [NUM_TILES-1:0] landed;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_probe
    logic [15:0] word_low;
    logic [15:0] word_high;

    assign word_low  = dut.g_tile[t].u_tile.bitmap.bank_q[0][7] | dut.g_tile[t].u_tile.bitmap.bank_q[1][7];
    assign word_high = dut.g_tile[t].u_tile.bitmap.bank_q[0][8] | dut.g_tile[t].u_tile.bitmap.bank_q[1][8];
    assign landed[t] = word_low == SET_MASK && word_high == SET_MASK;
  end

  // ============================================================
  // Slots
  // ============================================================

  function automatic logic [159:0] open_slot(input int obj);
    open_slot        = '0;
    open_slot[1:0]   = 2'd1;
    open_slot[17:2]  = 16'(obj);
    open_slot[37:34] = 4'd7;
    open_slot[41:38] = 4'd7;
  endfunction

  function automatic logic [159:0] quad_slot(input int obj);
    quad_slot        = '0;
    quad_slot[1:0]   = 2'd0;
    quad_slot[17:2]  = 16'(obj);
    quad_slot[21:18] = 4'hf;
    for (int i = 0; i < 8; i++)
      quad_slot[22 + 16*i +: 16] = UV_HALF;
  endfunction

  // Returns on the falling edge after the rising edge that takes the
  // beat, which is edge 0 of the measurement.
  task automatic send_beat(input logic [3:0] valid, input logic [639:0] data);
    @(negedge clk);
    quad_valid = valid;
    quad_data  = data;
    while (!quad_ready)
      @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    quad_valid = '0;
    quad_data  = '0;
  endtask

  // ============================================================
  // Sequence
  // ============================================================

  initial begin
    int                   edges;
    int                   tile;
    logic [639:0]         beat;
    logic [NUM_TILES-1:0] measured;
    logic [NUM_TILES-1:0] fresh;

    // Both resets at the core minimum
    repeat (48) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk);

    // One window per tile
    for (int b = 0; b < (NUM_TILES + 3) / 4; b++) begin
      logic [3:0] valid;
      beat  = '0;
      valid = '0;
      for (int i = 0; i < 4; i++) begin
        if (4*b + i < NUM_TILES) begin
          beat[160*i +: 160] = open_slot(4*b + i);
          valid[i]           = 1'b1;
        end
      end
      send_beat(valid, beat);
    end
    repeat (QUIET_CYCLES) @(posedge clk);

    // One quad into the idle design for each window. A tile's words
    // keep their bits, so tiles already measured are masked.
    measured = '0;
    for (int obj = 0; obj < NUM_TILES; obj++) begin
      send_beat(4'h1, {480'h0, quad_slot(obj)});
      edges = 0;
      while ((landed & ~measured) == '0 && edges < EDGE_LIMIT) begin
        @(negedge clk);
        edges++;
      end

      fresh = landed & ~measured;
      tile  = -1;
      for (int t = 0; t < NUM_TILES; t++)
        if (fresh[t])
          tile = t;
      if (fresh == '0)
        $display("TIMEOUT object %0d", obj);
      else if ($countones(fresh) != 1)
        $display("SPREAD object %0d tiles %b", obj, fresh);
      else
        $display("LATENCY object %0d tile %0d edges %0d", obj, tile, edges);

      measured = measured | landed;
      repeat (QUIET_CYCLES) @(posedge clk);
    end
    $display("DONE");
    $finish;
  end

endmodule

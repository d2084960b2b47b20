// ==============================================================
// xstate_tb.sv: unknown control states after power-up and reset
// ==============================================================

`timescale 1ns / 1ps

module xstate_tb;

  parameter int NUM_TILES = 12;

  localparam int SCAN_CHAINS     = NUM_TILES * 12 + 40;
  localparam int CORE_RESET_CLK  = 48;
  localparam int APB_RESET_PCLK  = 4;
  localparam int APB_WAIT_LIMIT  = 16;
  localparam int DRAIN_LIMIT     = 400;
  localparam int REPORT_LIMIT    = 2000;

  // ============================================================
  // Clocks and ports
  // ============================================================

  // Every register powers up unknown. Data inputs stay unknown
  // whenever they are not qualified, so that an unqualified use shows.
  logic                   clk         = 1'b0;
  logic                   pclk        = 1'b0;
  logic                   rst_n       = 1'b0;
  logic                   presetn     = 1'b0;
  logic [3:0]             quad_valid  = '0;
  logic [639:0]           quad_data   = 'x;
  logic                   rec_ready   = 1'b1;
  logic                   apb_psel    = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite  = 1'bx;
  logic [11:0]            apb_paddr   = 'x;
  logic [31:0]            apb_pwdata  = 'x;
  logic [SCAN_CHAINS-1:0] scan_in     = 'x;
  wire                    quad_ready;
  wire                    rec_valid;
  wire  [63:0]            rec_data;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  wire  [SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk  = ~clk;

  // pclk is offset so that its edges never meet clk edges
  initial begin
    #0.23;
    forever #5 pclk = ~pclk;
  end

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
    .rec_ready   (rec_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ============================================================
  // Monitors
  // ============================================================

  // Watching starts at the release of each reset and samples every
  // falling edge of its clock.
  bit core_watching = 1'b0;
  bit apb_watching  = 1'b0;
  int core_samples  = 0;
  int apb_samples   = 0;
  int unknown_count = 0;
  int record_count  = 0;

  function automatic void flag(input string name);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $display("UNKNOWN %0.3f %s", $realtime, name);
  endfunction

`define WATCH(name, value) if ($isunknown(value)) flag(name);

  always @(negedge clk)
    if (core_watching) begin
      core_samples++;
      `WATCH("quad_ready", quad_ready)
      `WATCH("rec_valid", rec_valid)
      `WATCH("scan_out", scan_out)
      `WATCH("core_rst_n", dut.core_rst_n)
      `WATCH("stage_rst_n", dut.stage_rst_n)
      `WATCH("issue_valid", dut.issue_valid)
      `WATCH("done_valid", dut.done_valid)
      if (rec_valid === 1'b1)
        `WATCH("rec_data while rec_valid", rec_data)
      if (rec_valid === 1'b1 && rec_ready)
        record_count++;
    end

  always @(negedge pclk)
    if (apb_watching) begin
      apb_samples++;
      `WATCH("apb_rst_n", dut.apb_rst_n)
      `WATCH("apb_pready", apb_pready)
      `WATCH("apb_pslverr", apb_pslverr)
    end

  // Spine controls and the reset, gate and valid registers of a tile
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_watch
    always @(negedge clk)
      if (core_watching) begin
        `WATCH($sformatf("tile %0d in_wake", t), dut.in_wake[t])
        `WATCH($sformatf("tile %0d in_valid", t), dut.in_valid[t])
        `WATCH($sformatf("tile %0d tile_rst_n", t), dut.tile_rst_n[t])
        `WATCH($sformatf("tile %0d drain_grant", t), dut.drain_grant[t])
        `WATCH($sformatf("tile %0d drain_job_valid", t), dut.drain_job_valid[t])
        `WATCH($sformatf("tile %0d drain_valid", t), dut.drain_valid[t])
        `WATCH($sformatf("tile %0d reset", t), dut.g_tile[t].u_tile.reset)
        `WATCH($sformatf("tile %0d wake_q", t), dut.g_tile[t].u_tile.wake_q)
        `WATCH($sformatf("tile %0d busy_q", t), dut.g_tile[t].u_tile.busy_q)
        `WATCH($sformatf("tile %0d slot_valid", t), dut.g_tile[t].u_tile.slot_valid)
        `WATCH($sformatf("tile %0d grant_q", t), dut.g_tile[t].u_tile.grant_q)
        `WATCH($sformatf("tile %0d bound", t), dut.g_tile[t].u_tile.bound)
        `WATCH($sformatf("tile %0d fill_bank", t), dut.g_tile[t].u_tile.fill_bank)
        `WATCH($sformatf("tile %0d drain_pending", t), dut.g_tile[t].u_tile.drain_pending)
        `WATCH($sformatf("tile %0d drain_bank", t), dut.g_tile[t].u_tile.drain_bank)
        `WATCH($sformatf("tile %0d stage close", t), {dut.g_tile[t].u_tile.stage_close[1], dut.g_tile[t].u_tile.stage_close[7]})
        `WATCH($sformatf("tile %0d stage coverage", t), {dut.g_tile[t].u_tile.stage_cov[1], dut.g_tile[t].u_tile.stage_cov[7]})
      end
  end

  // ============================================================
  // Traffic
  // ============================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    data = apb_prdata;
    if (apb_pready !== 1'b1)
      $display("STALL apb read of 0x%03h", address);
    else if ($isunknown({apb_prdata, apb_pslverr}))
      flag($sformatf("apb read of 0x%03h gives %h", address, apb_prdata));
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'bx;
    apb_paddr   <= 'x;
  endtask

  task automatic send_slot(input logic [159:0] slot);
    @(negedge clk);
    quad_valid = 4'h1;
    quad_data  = {{480{1'bx}}, slot};
    while (quad_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    quad_valid = '0;
    quad_data  = 'x;
  endtask

  // One window: open, a quad at u = v = 0.5 and a close, which drains
  // two records
  function automatic logic [159:0] open_slot();
    open_slot        = '0;
    open_slot[1:0]   = 2'd1;
    open_slot[17:2]  = 16'd9;
    open_slot[37:34] = 4'd7;
    open_slot[41:38] = 4'd7;
  endfunction

  function automatic logic [159:0] quad_slot();
    quad_slot        = '0;
    quad_slot[17:2]  = 16'd9;
    quad_slot[21:18] = 4'hf;
    for (int i = 0; i < 8; i++)
      quad_slot[22 + 16*i +: 16] = 16'h8000;
  endfunction

  function automatic logic [159:0] close_slot();
    close_slot       = '0;
    close_slot[1:0]  = 2'd2;
    close_slot[17:2] = 16'd9;
  endfunction

  // ============================================================
  // Sequence
  // ============================================================

  initial begin
    logic [31:0] data;
    int          waited;

    fork
      begin
        repeat (APB_RESET_PCLK) @(posedge pclk);
        @(negedge pclk);
        presetn      = 1'b1;
        apb_watching = 1'b1;
      end
      begin
        repeat (CORE_RESET_CLK) @(posedge clk);
        @(negedge clk);
        rst_n         = 1'b1;
        core_watching = 1'b1;
      end
    join

    apb_read(12'h000, data);
    $display("READ ID %h", data);

    send_slot(open_slot());
    send_slot(quad_slot());
    send_slot(close_slot());
    waited = 0;
    while (record_count < 2 && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end

    apb_read(12'h014, data);
    $display("READ STATUS %h", data);
    repeat (20) @(negedge clk);

    $display("RECORDS %0d", record_count);
    $display("SAMPLES core %0d apb %0d", core_samples, apb_samples);
    $display("UNKNOWNS %0d", unknown_count);
    $display("DONE");
    $finish;
  end

endmodule

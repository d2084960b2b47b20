// ==============================================================
// root_gate_probe.sv: tile root gates watched from the bench
// ==============================================================

module root_gate_probe #(
  parameter int NUM_TILES = 12
) (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  quad_valid,
  input logic        quad_ready,
  input logic        rec_valid,
  input logic        rec_ready,
  input logic        pclk,
  input logic        presetn,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  localparam int          RESET_EDGES  = 8;
  localparam int          CLOSE_EDGES  = 10;
  localparam int          REPORT_LIMIT = 20;
  localparam logic [11:0] REG_STATUS   = 12'h014;

  int violations = 0;

  task automatic violation(input string text);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("ROOT_GATE FAIL %0.3f %s", $realtime, text);
  endtask

  initial
    $display("ROOT_GATE tiles %0d design %0d", NUM_TILES, tvm_tb.dut.NUM_TILES);

  // ============================================================
  // Gate cells
  // ============================================================

  logic gate_enable  [NUM_TILES];
  real  gate_edge_ns [NUM_TILES] = '{default: -1.0};

  // The cell's latch follows ENA while clk is low
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_gate
    always @(negedge clk)
      gate_enable[t] = tvm_tb.dut.g_tile[t].u_tile.root_gate.icg.ENA;

    always @(posedge tvm_tb.dut.g_tile[t].u_tile.root_gate.icg.GCLK)
      gate_edge_ns[t] = $realtime;
  end

  // ============================================================
  // Quiet point and core reset
  // ============================================================

  real                  quiet_ns     = 0.0;
  int                   reset_edges  = 0;
  int                   reset_checks = 0;
  bit                   bound_known  = 1'b0;
  logic [NUM_TILES-1:0] bound        = '0;

  // A core reset unbinds every tile, and an accepted beat may bind one
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges = reset_edges + 1;
      quiet_ns    = $realtime;
      bound       = '0;
      bound_known = 1'b1;
    end else begin
      reset_edges = 0;
    end
    if (rec_valid === 1'b1 && rec_ready === 1'b1)
      quiet_ns = $realtime;
    if (quad_ready === 1'b1 && quad_valid != 4'd0)
      bound_known = 1'b0;

    if (reset_edges > RESET_EDGES) begin
      reset_checks++;
      for (int t = 0; t < NUM_TILES; t++)
        if (gate_enable[t] !== 1'b1)
          violation($sformatf("tile %0d enable %b in edge %0d of core reset", t, gate_enable[t], reset_edges));
    end
  end

  // ============================================================
  // Idle checks
  // ============================================================

  int checks       = 0;
  int idle_checks  = 0;
  int bound_checks = 0;
  int latest_edges = -1000000;

  // No stimulus, background APB traffic or expected record pending, and
  // twice the closing bound since the quiet point
  function automatic bit bench_quiet();
    return !tvm_tb.stimulus_go && tvm_tb.background_done && tvm_tb.records_remaining() == 0 && rst_n === 1'b1 &&
           $realtime >= quiet_ns + real'(2 * CLOSE_EDGES) * tvm_tb.clk_period_ns;
  endfunction

  task automatic check_gates(input string where);
    real limit_ns;
    int  late_edges;

    limit_ns = quiet_ns + real'(CLOSE_EDGES) * tvm_tb.clk_period_ns;
    checks++;
    for (int t = 0; t < NUM_TILES; t++) begin
      if (bound[t]) begin
        bound_checks++;
        if (gate_enable[t] !== 1'b1)
          violation($sformatf("tile %0d enable %b with a window bound (%s)", t, gate_enable[t], where));
      end else begin
        idle_checks++;
        late_edges = int'((gate_edge_ns[t] - quiet_ns) / tvm_tb.clk_period_ns);
        if (gate_edge_ns[t] >= 0.0 && late_edges > latest_edges)
          latest_edges = late_edges;
        if (gate_enable[t] !== 1'b0)
          violation($sformatf("tile %0d enable %b with the tile idle since %0.3f ns (%s)", t, gate_enable[t],
                              quiet_ns, where));
        else if (gate_edge_ns[t] > limit_ns + 0.001)
          violation($sformatf("tile %0d gated edge at %0.3f ns, %0d edges after the quiet point at %0.3f ns, %s",
                              t, gate_edge_ns[t], late_edges, quiet_ns,
                              $sformatf("limit %0d (%s)", CLOSE_EDGES, where)));
      end
    end
  endtask

  // Each read of the bench's own in a quiet stretch is a check. A STATUS
  // read with no queue or drain work also gives the bound tiles.
  always @(posedge pclk)
    if (presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 &&
        apb_pwrite === 1'b0 && apb_pslverr === 1'b0 && bench_quiet()) begin
      if ({apb_paddr[11:2], 2'b00} == REG_STATUS) begin
        bound_known = apb_prdata[31:16] == 16'd0;
        bound       = apb_prdata[NUM_TILES-1:0];
      end
      if (bound_known)
        check_gates($sformatf("read of %03h", {apb_paddr[11:2], 2'b00}));
    end

  // ============================================================
  // End of run
  // ============================================================

  final begin
    string ending;

    ending = "unchecked";
    if (bound_known && bench_quiet()) begin
      check_gates("end of run");
      ending = "checked";
    end
    $display("ROOT_GATE SUMMARY checks %0d idle %0d bound %0d reset_edges %0d latest %0d end %s violations %0d",
             checks, idle_checks, bound_checks, reset_checks, latest_edges, ending, violations);
  end

endmodule

bind tvm_tb root_gate_probe #(
  .NUM_TILES (tvm_tb_pkg::NUM_TILES)
) root_gate_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .quad_valid  (quad_valid),
  .quad_ready  (quad_ready),
  .rec_valid   (rec_valid),
  .rec_ready   (rec_ready),
  .pclk        (pclk),
  .presetn     (presetn),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pwrite  (apb_pwrite),
  .apb_paddr   (apb_paddr),
  .apb_prdata  (apb_prdata),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr)
);

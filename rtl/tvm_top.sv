// ==============================================================
// tvm_top.sv: texel-space visibility marker, top level
// ==============================================================

module tvm_top #(
  parameter  int NUM_TILES        = 12,
  localparam int TILE_SCAN_CHAINS = 12,
  localparam int TOP_SCAN_CHAINS  = 40,
  localparam int SCAN_CHAINS      = NUM_TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS
) (
  // Core clock
  input  logic                    clk,
  input  logic                    rst_n,

  // Quad stream
  input  logic [3:0]              quad_valid,
  input  logic [639:0]            quad_data,
  output logic                    quad_ready,

  // Work records
  output logic                    rec_valid,
  output logic [63:0]             rec_data,
  input  logic                    rec_ready,

  // APB3
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int NUM_SEGMENTS = (NUM_TILES + 3) / 4;

  // ============================================================
  // Resets
  // ============================================================

  logic core_rst_n;
  logic east_rst_n;
  logic apb_rst_n;

  tvm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // The drain at the east end has its own synchronizer on rst_n, so that
  // no register path from the west synchronizer crosses the die.
  tvm_reset_sync u_east_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (east_rst_n)
  );

  tvm_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // ============================================================
  // Interconnect
  // ============================================================

  // Intake to crossbar
  logic [3:0]                       issue_valid;
  logic [3:0][3:0]                  issue_tile;
  logic [3:0][1:0]                  issue_kind;
  logic [3:0][131:0]                issue_data;
  logic [NUM_TILES-1:0]             issue_tiles;

  // Crossbar to tiles
  logic [NUM_SEGMENTS-1:0]          stage_rst_n;
  logic [NUM_TILES-1:0]             tile_rst_n;
  logic [NUM_TILES-1:0]             in_wake;
  logic [NUM_TILES-1:0]             in_valid;
  logic [NUM_TILES-1:0][1:0]        in_kind;
  logic [NUM_TILES-1:0][131:0]      in_data;

  // Tiles and drain
  logic [NUM_TILES-1:0]             drain_job_valid;
  logic [NUM_TILES-1:0][5:0]        drain_job_words;
  logic [NUM_TILES-1:0]             drain_grant;
  logic [NUM_TILES-1:0]             drain_valid;
  logic [NUM_TILES-1:0][59:0]       drain_record;
  logic [NUM_TILES-1:0][4:0]        stat_drop;
  logic [8:0]                       drop_count;

  // Drain to intake
  logic                             done_valid;
  logic [3:0]                       done_tile;

  // Events and status
  logic [7:0]                       lod_bias;
  logic [2:0]                       event_quad;
  logic [2:0]                       event_not_open;
  logic [2:0]                       event_dup_open;
  logic [2:0]                       event_bad_close;
  logic [2:0]                       event_reserved;
  logic [2:0]                       event_no_tile;
  logic                             event_record;
  logic [NUM_TILES-1:0]             bound_tiles;
  logic [4:0]                       queue_occupancy;
  logic [4:0]                       drain_tiles;

  // ============================================================
  // Units
  // ============================================================

  tvm_intake #(
    .NUM_TILES (NUM_TILES)
  ) u_intake (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .quad_valid      (quad_valid),
    .quad_data       (quad_data),
    .quad_ready      (quad_ready),
    .lod_bias        (lod_bias),
    .done_valid      (done_valid),
    .done_tile       (done_tile),
    .issue_valid     (issue_valid),
    .issue_tile      (issue_tile),
    .issue_kind      (issue_kind),
    .issue_data      (issue_data),
    .issue_tiles     (issue_tiles),
    .event_quad      (event_quad),
    .event_not_open  (event_not_open),
    .event_dup_open  (event_dup_open),
    .event_bad_close (event_bad_close),
    .event_reserved  (event_reserved),
    .event_no_tile   (event_no_tile),
    .bound_tiles     (bound_tiles),
    .queue_occupancy (queue_occupancy)
  );

  tvm_xbar #(
    .NUM_TILES (NUM_TILES)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .issue_valid   (issue_valid),
    .issue_tile    (issue_tile),
    .issue_kind    (issue_kind),
    .issue_data    (issue_data),
    .issue_tiles   (issue_tiles),
    .stage_rst_n   (stage_rst_n),
    .tile_rst_n    (tile_rst_n),
    .in_wake       (in_wake),
    .in_valid      (in_valid),
    .in_kind       (in_kind),
    .in_data       (in_data)
  );

  tvm_drain #(
    .NUM_TILES (NUM_TILES)
  ) u_drain (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .stage_rst_n     (stage_rst_n),
    .drain_job_valid (drain_job_valid),
    .drain_job_words (drain_job_words),
    .drain_grant     (drain_grant),
    .drain_valid     (drain_valid),
    .drain_record    (drain_record),
    .stat_drop       (stat_drop),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .done_valid      (done_valid),
    .done_tile       (done_tile),
    .event_record    (event_record),
    .drain_tiles     (drain_tiles),
    .drop_count      (drop_count)
  );

  tvm_regs #(
    .NUM_TILES (NUM_TILES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pclk            (pclk),
    .preset_n        (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata[7:0]),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .lod_bias        (lod_bias),
    .event_quad      (event_quad),
    .event_not_open  (event_not_open),
    .event_dup_open  (event_dup_open),
    .event_bad_close (event_bad_close),
    .event_reserved  (event_reserved),
    .event_no_tile   (event_no_tile),
    .event_record    (event_record),
    .drop_count      (drop_count),
    .bound_tiles     (bound_tiles),
    .queue_occupancy (queue_occupancy),
    .drain_tiles     (drain_tiles)
  );

  // ============================================================
  // Tiles
  // ============================================================

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    tvm_tile u_tile (
      .clk             (clk),
      .rst_n           (tile_rst_n[t]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out        (scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .in_wake         (in_wake[t]),
      .in_valid        (in_valid[t]),
      .in_kind         (in_kind[t]),
      .in_data         (in_data[t]),
      .drain_grant     (drain_grant[t]),
      .drain_job_valid (drain_job_valid[t]),
      .drain_job_words (drain_job_words[t]),
      .drain_valid     (drain_valid[t]),
      .drain_record    (drain_record[t]),
      .stat_drop       (stat_drop[t])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule

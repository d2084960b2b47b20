// ==============================================================
// tvm_xbar.sv: dispatch bus, spine stations and tile selects
// ==============================================================

module tvm_xbar #(
  parameter  int NUM_TILES    = 16,
  localparam int NUM_SEGMENTS = (NUM_TILES + 3) / 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Issue from the intake
  input  logic [3:0]                    issue_valid,
  input  logic [3:0][3:0]               issue_tile,
  input  logic [3:0][1:0]               issue_kind,
  input  logic [3:0][131:0]             issue_data,
  input  logic [NUM_TILES-1:0]          issue_tiles,

  // Reset along the spine
  output logic [NUM_SEGMENTS-1:0]       stage_rst_n,
  output logic [NUM_TILES-1:0]          tile_rst_n,

  // Tile inputs
  output logic [NUM_TILES-1:0]          in_wake,
  output logic [NUM_TILES-1:0]          in_valid,
  output logic [NUM_TILES-1:0][1:0]     in_kind,
  output logic [NUM_TILES-1:0][131:0]   in_data
);

  // Segment s holds tile pairs 2s and 2s+1. Its bus register is the
  // dispatch register for s = 0 and a spine station otherwise.
  logic [3:0]           bus_valid [NUM_SEGMENTS];
  logic [3:0][3:0]      bus_tile  [NUM_SEGMENTS];
  logic [3:0][1:0]      bus_kind  [NUM_SEGMENTS];
  logic [3:0][131:0]    bus_data  [NUM_SEGMENTS];

  logic [3:0]           feed_valid [NUM_SEGMENTS];
  logic [3:0][3:0]      feed_tile  [NUM_SEGMENTS];
  logic [3:0][1:0]      feed_kind  [NUM_SEGMENTS];
  logic [3:0][131:0]    feed_data  [NUM_SEGMENTS];
  logic                 feed_rst_n [NUM_SEGMENTS];

  for (genvar s = 0; s < NUM_SEGMENTS; s++) begin : g_segment

    // ==========================================================
    // Bus register
    // ==========================================================

    if (s == 0) begin : g_dispatch
      assign feed_valid[s] = issue_valid;
      assign feed_tile[s]  = issue_tile;
      assign feed_kind[s]  = issue_kind;
      assign feed_data[s]  = issue_data;
      assign feed_rst_n[s] = rst_n;
    end else begin : g_station
      assign feed_valid[s] = bus_valid[s-1];
      assign feed_tile[s]  = bus_tile[s-1];
      assign feed_kind[s]  = bus_kind[s-1];
      assign feed_data[s]  = bus_data[s-1];
      assign feed_rst_n[s] = stage_rst_n[s-1];
    end

    always_ff @(posedge clk) begin
      stage_rst_n[s] <= feed_rst_n[s];
    end

    always_ff @(posedge clk) begin
      if (!stage_rst_n[s])
        bus_valid[s] <= '0;
      else
        bus_valid[s] <= feed_valid[s];
    end

    for (genvar n = 0; n < 4; n++) begin : g_slot
      always_ff @(posedge clk) begin
        if (feed_valid[s][n]) begin
          bus_tile[s][n] <= feed_tile[s][n];
          bus_kind[s][n] <= feed_kind[s][n];
          bus_data[s][n] <= feed_data[s][n];
        end
      end
    end

    // ==========================================================
    // Tile selects
    // ==========================================================

    // The select drives the tile ports without a register, because the
    // tile's input register is the capture.
    for (genvar t = 4 * s; t < 4 * s + 4 && t < NUM_TILES; t++) begin : g_tile
      logic [3:0]   slot_match;
      logic [1:0]   select_kind;
      logic [131:0] select_data;

      always_comb begin
        select_kind = '0;
        select_data = '0;
        for (int n = 0; n < 4; n++) begin
          slot_match[n] = bus_valid[s][n] & (bus_tile[s][n] == 4'(t));
          if (slot_match[n]) begin
            select_kind = select_kind | bus_kind[s][n];
            select_data = select_data | bus_data[s][n];
          end
        end
      end

      assign in_valid[t] = |slot_match;
      assign in_kind[t]  = select_kind;
      assign in_data[t]  = select_data;

      always_ff @(posedge clk) begin
        tile_rst_n[t] <= stage_rst_n[s];
      end

      // Wake
      // in_wake must lead in_valid by one cycle, so it is registered
      // from the stage before this segment's bus register. The first
      // segment's wake takes the intake's per-tile issue mask, on the
      // edge that loads the dispatch select register.
      if (s == 0) begin : g_issued
        always_ff @(posedge clk) begin
          if (!rst_n)
            in_wake[t] <= 1'b0;
          else
            in_wake[t] <= issue_tiles[t];
        end
      end else begin : g_wake
        logic [3:0] wake_match;

        always_comb begin
          for (int n = 0; n < 4; n++)
            wake_match[n] = feed_valid[s-1][n] & (feed_tile[s-1][n] == 4'(t));
        end

        always_ff @(posedge clk) begin
          if (!stage_rst_n[s-1])
            in_wake[t] <= 1'b0;
          else
            in_wake[t] <= |wake_match;
        end
      end

      // Wake ahead of valid
      wake_ahead : assert property (@(posedge clk) disable iff (!rst_n)
        in_valid[t] -> $past(in_wake[t]));
    end

  end

endmodule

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

    for (genvar t = 4 * s; t < 4 * s + 4 && t < NUM_TILES; t++) begin : g_tile
      logic [3:0] wake_match;
      logic [3:0] slot_match;
      logic [1:0] select_kind;
      logic [131:0] select_data;

      always_comb begin
        select_kind = '0;
        select_data = '0;
        for (int n = 0; n < 4; n++) begin
          if (s == 0)
            wake_match[n] = (n == 0) & issue_tiles[t];
          else
            wake_match[n] = feed_valid[s][n] & (feed_tile[s][n] == 4'(t));
          slot_match[n] = bus_valid[s][n] & (bus_tile[s][n] == 4'(t));
          if (slot_match[n]) begin
            select_kind = select_kind | bus_kind[s][n];
            select_data = select_data | bus_data[s][n];
          end
        end
      end

      // Wake is loaded beside the bus register from the same feed, so it
      // leads in_valid by exactly one cycle. The first segment takes the
      // intake's per-tile issue mask, which is ready before the encoded
      // tile numbers.
      always_ff @(posedge clk) begin
        if (!stage_rst_n[s]) begin
          in_wake[t]  <= 1'b0;
          in_valid[t] <= 1'b0;
        end else begin
          in_wake[t]  <= |wake_match;
          in_valid[t] <= |slot_match;
        end
      end

      always_ff @(posedge clk) begin
        if (|slot_match) begin
          in_kind[t] <= select_kind;
          in_data[t] <= select_data;
        end
      end

      always_ff @(posedge clk) begin
        tile_rst_n[t] <= stage_rst_n[s];
      end
    end

  end

endmodule

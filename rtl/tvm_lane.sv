// ==============================================================
// tvm_lane.sv: bilinear footprint of one pixel onto blocks
// ==============================================================

module tvm_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic [6:0]  covered,
  input  logic [15:0] u,
  input  logic [15:0] v,
  input  logic [3:0]  prepare_lw,
  input  logic [3:0]  prepare_lh,
  input  logic [7:0]  prepare_ox,
  input  logic [7:0]  prepare_oy,
  input  logic [2:0]  level,
  input  logic [3:0]  map_lw,
  input  logic [3:0]  map_lh,
  output logic        set0_valid,
  output logic [4:0]  set0_word,
  output logic [15:0] set0_mask,
  output logic        set1_valid,
  output logic [4:0]  set1_word,
  output logic [15:0] set1_mask,
  output logic [2:0]  drop
);

  // ------------------------------------------------------------
  // Stage 1: texel position at full size
  // ------------------------------------------------------------

  // A coordinate is reduced to V = floor(uv 2^lw / 2^15). At level l
  // the texel is V >> (l + 1), the bilinear half is V[l] and the
  // window of the block holding the texel is V >> 8 at every level,
  // so only V[7:0] and a few flags travel down to the lane stage.
  typedef struct packed {
    logic       window_before;
    logic       window_after;
    logic       window_same;
    logic       high_full;
    logic       high_zero;
    logic [7:0] low;
  } prepared_t;

  function automatic prepared_t prepare(input logic [15:0] coordinate, input logic [3:0] log_size, input logic [7:0] origin);
    logic [15:0] texel;
    logic [7:0]  high;
    logic [7:0]  beyond;
    texel = coordinate >> (4'd15 - log_size);
    high  = texel[15:8];
    for (int i = 0; i < 8; i++)
      beyond[i] = 4'(i + 8) > log_size;
    prepare.window_before = {1'b0, high} == {1'b0, origin} + 9'd1;
    prepare.window_after  = {1'b0, high} + 9'd1 == {1'b0, origin};
    prepare.window_same   = high == origin;
    prepare.high_full     = &(high | beyond);
    prepare.high_zero     = ~|high;
    prepare.low           = texel[7:0];
  endfunction

  // ------------------------------------------------------------
  // Stages 1 to 6: carried to the level
  // ------------------------------------------------------------

  prepared_t carried_x [1:6];
  prepared_t carried_y [1:6];

  always_ff @(posedge clk)
    if (covered[0]) begin
      carried_x[1] <= prepare(u, prepare_lw, prepare_ox);
      carried_y[1] <= prepare(v, prepare_lh, prepare_oy);
    end

  for (genvar k = 2; k <= 6; k++) begin : g_carry
    always_ff @(posedge clk)
      if (covered[k-1]) begin
        carried_x[k] <= carried_x[k-1];
        carried_y[k] <= carried_y[k-1];
      end
  end

  // ------------------------------------------------------------
  // Stage 7: blocks at the chosen level
  // ------------------------------------------------------------

  // One axis gives the block holding the texel and, when the bilinear
  // pair crosses a block edge, its neighbour before or after it. The
  // two are returned in coordinate order, lower first. Indices count
  // blocks inside the window at that level.
  typedef struct packed {
    logic       pair;
    logic       lower_inside;
    logic       upper_inside;
    logic [3:0] lower_index;
    logic [3:0] upper_index;
  } axis_t;

  function automatic axis_t map_axis(input prepared_t prepared, input logic [2:0] map_level, input logic [3:0] log_size);
    logic [7:0] beyond;
    logic [7:0] padded;
    logic [7:0] texel_low;
    logic [7:0] padded_low;
    logic [2:0] fine;
    logic [3:0] index;
    logic [3:0] last_index;
    logic       half;
    logic       at_zero;
    logic       at_edge;
    logic       step_up;
    logic       step_down;

    for (int i = 0; i < 8; i++)
      beyond[i] = 4'(i) > log_size;

    padded     = prepared.low | beyond;
    half       = 1'(prepared.low >> map_level);
    texel_low  = prepared.low >> (map_level + 3'd1);
    padded_low = padded >> (map_level + 3'd1);
    fine       = texel_low[2:0];
    index      = prepared.low[7:4] >> map_level;
    last_index = 4'hF >> map_level;
    at_zero    = prepared.high_zero && texel_low == 8'd0;
    at_edge    = prepared.high_full && padded_low == (8'hFF >> (map_level + 3'd1));

    // Clamp to edge keeps the pair on one texel at either border.
    step_up   = half && fine == 3'd7 && !at_edge;
    step_down = !half && fine == 3'd0 && !at_zero;

    map_axis.pair         = step_up || step_down;
    map_axis.lower_inside = prepared.window_same;
    map_axis.upper_inside = prepared.window_same;
    map_axis.lower_index  = index;
    map_axis.upper_index  = index;

    if (step_up) begin
      map_axis.upper_inside = index == last_index ? prepared.window_after : prepared.window_same;
      map_axis.upper_index  = index == last_index ? 4'd0 : index + 4'd1;
    end

    if (step_down) begin
      map_axis.lower_inside = index == 4'd0 ? prepared.window_before : prepared.window_same;
      map_axis.lower_index  = index == 4'd0 ? last_index : index - 4'd1;
    end
  endfunction

  // Word address base(l) + row, with base 0, 16, 24, 28, 30.
  function automatic logic [4:0] word_of(input logic [2:0] map_level, input logic [3:0] row);
    case (map_level)
      3'd0:    word_of = {1'b0, row};
      3'd1:    word_of = {2'b10, row[2:0]};
      3'd2:    word_of = {3'b110, row[1:0]};
      3'd3:    word_of = {4'b1110, row[0]};
      default: word_of = 5'b11110;
    endcase
  endfunction

  axis_t       axis_x;
  axis_t       axis_y;
  logic [15:0] column_mask;
  logic        column_any;
  logic [2:0]  columns;
  logic [2:0]  rows;
  logic [2:0]  columns_inside;
  logic [2:0]  rows_inside;
  logic [2:0]  blocks;
  logic [2:0]  blocks_inside;

  assign axis_x = map_axis(carried_x[6], level, map_lw);
  assign axis_y = map_axis(carried_y[6], level, map_lh);

  // Column mask
  always_comb begin
    column_mask = '0;
    if (axis_x.lower_inside)
      column_mask[axis_x.lower_index] = 1'b1;
    if (axis_x.pair && axis_x.upper_inside)
      column_mask[axis_x.upper_index] = 1'b1;
  end

  assign column_any = axis_x.lower_inside || (axis_x.pair && axis_x.upper_inside);

  // Dropped blocks
  assign columns        = 3'd1 + 3'(axis_x.pair);
  assign rows           = 3'd1 + 3'(axis_y.pair);
  assign columns_inside = 3'(axis_x.lower_inside) + 3'(axis_x.pair && axis_x.upper_inside);
  assign rows_inside    = 3'(axis_y.lower_inside) + 3'(axis_y.pair && axis_y.upper_inside);
  assign blocks         = columns * rows;
  assign blocks_inside  = columns_inside * rows_inside;

  // Lane register
  always_ff @(posedge clk)
    if (reset) begin
      set0_valid <= 1'b0;
      set1_valid <= 1'b0;
      drop       <= '0;
    end else begin
      set0_valid <= covered[6] && axis_y.lower_inside && column_any;
      set1_valid <= covered[6] && axis_y.pair && axis_y.upper_inside && column_any;
      drop       <= covered[6] ? blocks - blocks_inside : 3'd0;
    end

  always_ff @(posedge clk)
    if (covered[6]) begin
      set0_word <= word_of(level, axis_y.lower_index);
      set0_mask <= column_mask;
      set1_word <= word_of(level, axis_y.upper_index);
      set1_mask <= column_mask;
    end

endmodule

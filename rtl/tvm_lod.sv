// ==============================================================
// tvm_lod.sv: quad derivatives, squared lengths and mip level
// ==============================================================

module tvm_lod (
  input  logic        clk,
  input  logic [5:0]  advance,
  input  logic [15:0] u0,
  input  logic [15:0] v0,
  input  logic [15:0] u1,
  input  logic [15:0] v1,
  input  logic [15:0] u2,
  input  logic [15:0] v2,
  input  logic        scale_swap,
  input  logic [3:0]  scale_shift,
  input  logic [35:0] level_limit,
  output logic [2:0]  level
);

  // ------------------------------------------------------------
  // Stage 1: differences and magnitudes
  // ------------------------------------------------------------

  function automatic logic [15:0] magnitude(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [16:0] forward;
    logic [15:0] backward;
    forward   = {1'b0, minuend} - {1'b0, subtrahend};
    backward  = subtrahend - minuend;
    magnitude = forward[16] ? backward[15:0] : forward[15:0];
  endfunction

  logic [15:0] dux_q;
  logic [15:0] dvx_q;
  logic [15:0] duy_q;
  logic [15:0] dvy_q;

  always_ff @(posedge clk)
    if (advance[0]) begin
      dux_q <= magnitude(u1, u0);
      dvx_q <= magnitude(v1, v0);
      duy_q <= magnitude(u2, u0);
      dvy_q <= magnitude(v2, v0);
    end

  // ------------------------------------------------------------
  // Stages 2 and 3: squares
  // ------------------------------------------------------------

  logic [31:0] square_a;
  logic [31:0] square_b;
  logic [31:0] square_c;
  logic [31:0] square_d;

  tvm_squarer squarer_a (
    .clk          (clk),
    .load_partial (advance[1]),
    .load_square  (advance[2]),
    .magnitude    (dux_q),
    .square       (square_a)
  );

  tvm_squarer squarer_b (
    .clk          (clk),
    .load_partial (advance[1]),
    .load_square  (advance[2]),
    .magnitude    (dvx_q),
    .square       (square_b)
  );

  tvm_squarer squarer_c (
    .clk          (clk),
    .load_partial (advance[1]),
    .load_square  (advance[2]),
    .magnitude    (duy_q),
    .square       (square_c)
  );

  tvm_squarer squarer_d (
    .clk          (clk),
    .load_partial (advance[1]),
    .load_square  (advance[2]),
    .magnitude    (dvy_q),
    .square       (square_d)
  );

  // ------------------------------------------------------------
  // Stage 4: scaled sums
  // ------------------------------------------------------------

  // Both sums are divided by 2^(2 min(lw, lh)), so only one term is
  // shifted. The common factor is restored in the level limits.
  logic [62:0] length_x_q;
  logic [62:0] length_y_q;
  logic [31:0] shifted_x;
  logic [31:0] plain_x;
  logic [31:0] shifted_y;
  logic [31:0] plain_y;
  logic [4:0]  shift;

  assign shifted_x = scale_swap ? square_b : square_a;
  assign plain_x   = scale_swap ? square_a : square_b;
  assign shifted_y = scale_swap ? square_d : square_c;
  assign plain_y   = scale_swap ? square_c : square_d;
  assign shift     = {scale_shift, 1'b0};

  always_ff @(posedge clk)
    if (advance[3]) begin
      length_x_q <= (63'(shifted_x) << shift) + 63'(plain_x);
      length_y_q <= (63'(shifted_y) << shift) + 63'(plain_y);
    end

  // ------------------------------------------------------------
  // Stage 5: leading one and mantissa
  // ------------------------------------------------------------

  function automatic logic [2:0] highest_set(input logic [7:1] bits);
    logic [3:1] half;
    highest_set[2] = |bits[7:4];
    half           = highest_set[2] ? bits[7:5] : bits[3:1];
    highest_set[1] = |half[3:2];
    highest_set[0] = highest_set[1] ? half[3] : half[1];
  endfunction

  // Normalization in two steps: the leading byte and the byte below it
  // are selected first, then shifted by the position inside the byte.
  // The position inside every byte is encoded before the selection to
  // keep it off the critical path.
  function automatic logic [13:0] normalize(input logic [62:0] value);
    logic [71:0]     padded;
    logic [7:1]      group_any;
    logic [7:0][2:0] group_top;
    logic [2:0]      group;
    logic [15:0]     window;
    logic [2:0]      fine;
    padded = {1'b0, value, 8'b0};
    for (int g = 0; g < 8; g++)
      group_top[g] = highest_set(padded[8*g+9 +: 7]);
    for (int g = 1; g < 8; g++)
      group_any[g] = |padded[8*g+8 +: 8];
    group     = highest_set(group_any);
    window    = padded[8*group +: 16];
    fine      = group_top[group];
    normalize = {group, fine, 8'(window >> fine)};
  endfunction

  logic [13:0] normal_x;
  logic [13:0] normal_y;
  logic        zero_x_q;
  logic        zero_y_q;
  logic [5:0]  position_x_q;
  logic [5:0]  position_y_q;
  logic [7:0]  mantissa_x_q;
  logic [7:0]  mantissa_y_q;

  assign normal_x = normalize(length_x_q);
  assign normal_y = normalize(length_y_q);

  always_ff @(posedge clk)
    if (advance[4]) begin
      zero_x_q     <= ~|length_x_q;
      zero_y_q     <= ~|length_y_q;
      position_x_q <= normal_x[13:8];
      position_y_q <= normal_y[13:8];
      mantissa_x_q <= normal_x[7:0];
      mantissa_y_q <= normal_y[7:0];
    end

  // ------------------------------------------------------------
  // Stage 6: log2, bias and level
  // ------------------------------------------------------------

  // ceil(256 (2^(i/8) - 1)) for i = 1 to 7, one byte each
  localparam logic [55:0] FRACTION_STEP = {8'd214, 8'd175, 8'd139, 8'd107, 8'd76, 8'd49, 8'd24};

  function automatic logic [2:0] eighths(input logic [7:0] mantissa);
    eighths = '0;
    for (int i = 0; i < 7; i++)
      if (mantissa >= FRACTION_STEP[8*i +: 8])
        eighths = 3'(i + 1);
  endfunction

  // level_limit[9j +: 9] is the smallest 8p + k that reaches level
  // j + 1, with the bias, the scale factor and the -256 folded in.
  function automatic logic [3:0] reached(input logic zero, input logic [8:0] log_length, input logic [35:0] limit);
    for (int j = 0; j < 4; j++)
      reached[j] = !zero && log_length >= limit[9*j +: 9];
  endfunction

  logic [8:0] log_x;
  logic [8:0] log_y;
  logic [3:0] reached_any;

  assign log_x       = {position_x_q, eighths(mantissa_x_q)};
  assign log_y       = {position_y_q, eighths(mantissa_y_q)};
  assign reached_any = reached(zero_x_q, log_x, level_limit) | reached(zero_y_q, log_y, level_limit);

  always_ff @(posedge clk)
    if (advance[5]) begin
      if (reached_any[3])
        level <= 3'd4;
      else if (reached_any[2])
        level <= 3'd3;
      else if (reached_any[1])
        level <= 3'd2;
      else if (reached_any[0])
        level <= 3'd1;
      else
        level <= 3'd0;
    end

endmodule

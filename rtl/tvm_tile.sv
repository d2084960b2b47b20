// ==============================================================
// tvm_tile.sv: hardened marker tile with LOD, lanes and bitmap
// ==============================================================

module tvm_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         in_wake,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [131:0] in_data,
  input  logic         drain_grant,
  output logic         drain_job_valid,
  output logic [5:0]   drain_job_words,
  output logic         drain_valid,
  output logic [59:0]  drain_record,
  output logic [4:0]   stat_drop
);

  localparam logic [1:0] KIND_QUAD  = 2'd0;
  localparam logic [1:0] KIND_OPEN  = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  assign scan_out = '0;

  // ------------------------------------------------------------
  // Root clock gate
  // ------------------------------------------------------------

  logic wake_q;
  logic reset;
  logic busy;
  logic busy_q;
  logic core_clk;

  always_ff @(posedge clk) begin
    wake_q <= in_wake;
    reset  <= !rst_n;
  end

  // busy_q lags the tile state by one edge. It also takes wake_q, so
  // the edge after a slot is captured is open before the first
  // pipeline valid can raise busy.
  always_ff @(posedge clk)
    busy_q <= wake_q || busy;

  tvm_clock_gate root_gate (
    .clk         (clk),
    .enable      (wake_q || busy_q || reset),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // ------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------

  logic         slot_valid;
  logic [1:0]   slot_kind;
  logic [131:0] slot_data;
  logic         grant_q;

  always_ff @(posedge core_clk) begin
    slot_valid <= in_valid;
    grant_q    <= drain_grant;
  end

  always_ff @(posedge core_clk)
    if (in_valid) begin
      slot_kind <= in_kind;
      slot_data <= in_data;
    end

  logic [3:0]  slot_cov;
  logic [15:0] slot_u [4];
  logic [15:0] slot_v [4];
  logic        slot_open;
  logic        slot_close;

  assign slot_cov = slot_valid && slot_kind == KIND_QUAD ? slot_data[3:0] : 4'd0;

  for (genvar p = 0; p < 4; p++) begin : g_uv
    assign slot_u[p] = slot_data[32*p+4  +: 16];
    assign slot_v[p] = slot_data[32*p+20 +: 16];
  end

  assign slot_open  = slot_valid && slot_kind == KIND_OPEN;
  assign slot_close = slot_valid && slot_kind == KIND_CLOSE;

  // ------------------------------------------------------------
  // Window context per bank
  // ------------------------------------------------------------

  logic        fill_bank;
  logic        bound;
  logic [15:0] context_obj   [2];
  logic [7:0]  context_ox    [2];
  logic [7:0]  context_oy    [2];
  logic [3:0]  context_lw    [2];
  logic [3:0]  context_lh    [2];
  logic        context_swap  [2];
  logic [3:0]  context_shift [2];
  logic [35:0] context_limit [2];

  // An open binds the bank that the input stage fills next, and a
  // close moves the input stage to the other bank.
  always_ff @(posedge core_clk)
    if (reset) begin
      fill_bank <= 1'b0;
      bound     <= 1'b0;
    end else begin
      if (slot_close)
        fill_bank <= !fill_bank;
      if (slot_open)
        bound <= 1'b1;
      else if (slot_close)
        bound <= 1'b0;
    end

  logic [15:0] open_obj;
  logic [7:0]  open_ox;
  logic [7:0]  open_oy;
  logic [3:0]  open_lw;
  logic [3:0]  open_lh;
  logic [7:0]  open_bias;
  logic [3:0]  open_min;
  logic [35:0] open_limit;

  assign open_obj  = slot_data[15:0];
  assign open_ox   = slot_data[23:16];
  assign open_oy   = slot_data[31:24];
  assign open_lw   = slot_data[35:32];
  assign open_lh   = slot_data[39:36];
  assign open_bias = slot_data[47:40];
  assign open_min  = open_lw < open_lh ? open_lw : open_lh;

  // Level j is reached when 8p + k + 16 min(lw, lh) - 256 + bias is at
  // least 16j, p taken on the reduced sums. A negative limit is always
  // met, so it is stored as 0.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [10:0] limit;
      limit = 11'sd16 * 11'(j + 1) + 11'sd256 - 11'({open_min, 4'b0}) - 11'(signed'(open_bias));
      open_limit[9*j +: 9] = limit < 0 ? 9'd0 : limit[8:0];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_context
    always_ff @(posedge core_clk)
      if (slot_open && fill_bank == 1'(b)) begin
        context_obj[b]   <= open_obj;
        context_ox[b]    <= open_ox;
        context_oy[b]    <= open_oy;
        context_lw[b]    <= open_lw;
        context_lh[b]    <= open_lh;
        context_swap[b]  <= open_lw < open_lh;
        context_shift[b] <= open_lw < open_lh ? open_lh - open_lw : open_lw - open_lh;
        context_limit[b] <= open_limit;
      end
  end

  // ------------------------------------------------------------
  // Slot pipeline
  // ------------------------------------------------------------

  // Stage k holds the slot captured k edges earlier. Only coverage,
  // close and bank travel here, the data travels in the units.
  logic [3:0] stage_cov   [8];
  logic       stage_close [8];
  logic       stage_bank  [8];

  assign stage_cov[0]   = slot_cov;
  assign stage_close[0] = slot_close;
  assign stage_bank[0]  = fill_bank;

  for (genvar k = 1; k < 8; k++) begin : g_stage
    logic [3:0] cov_q;
    logic       close_q;
    logic       bank_q;

    always_ff @(posedge core_clk)
      if (reset) begin
        cov_q   <= '0;
        close_q <= 1'b0;
      end else begin
        cov_q   <= stage_cov[k-1];
        close_q <= stage_close[k-1];
      end

    always_ff @(posedge core_clk)
      bank_q <= stage_bank[k-1];

    assign stage_cov[k]   = cov_q;
    assign stage_close[k] = close_q;
    assign stage_bank[k]  = bank_q;
  end

  // ------------------------------------------------------------
  // Level of detail
  // ------------------------------------------------------------

  logic [5:0] lod_advance;
  logic [2:0] level;
  logic       scale_swap_q;
  logic [3:0] scale_shift_q;

  for (genvar k = 0; k < 6; k++) begin : g_advance
    assign lod_advance[k] = |stage_cov[k];
  end

  // Scale control is read a stage early to keep the bank select out of
  // the scaled-sum adder path.
  always_ff @(posedge core_clk)
    if (lod_advance[2]) begin
      scale_swap_q  <= context_swap[stage_bank[2]];
      scale_shift_q <= context_shift[stage_bank[2]];
    end

  tvm_lod lod (
    .clk         (core_clk),
    .advance     (lod_advance),
    .u0          (slot_u[0]),
    .v0          (slot_v[0]),
    .u1          (slot_u[1]),
    .v1          (slot_v[1]),
    .u2          (slot_u[2]),
    .v2          (slot_v[2]),
    .scale_swap  (scale_swap_q),
    .scale_shift (scale_shift_q),
    .level_limit (context_limit[stage_bank[5]]),
    .level       (level)
  );

  // ------------------------------------------------------------
  // Footprint lanes
  // ------------------------------------------------------------

  logic [7:0]   set_valid;
  logic [39:0]  set_word;
  logic [127:0] set_mask;
  logic [2:0]   lane_drop [4];

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic [6:0] covered;

    for (genvar k = 0; k < 7; k++) begin : g_covered
      assign covered[k] = stage_cov[k][p];
    end

    tvm_lane lane (
      .clk        (core_clk),
      .reset      (reset),
      .covered    (covered),
      .u          (slot_u[p]),
      .v          (slot_v[p]),
      .prepare_lw (context_lw[fill_bank]),
      .prepare_lh (context_lh[fill_bank]),
      .prepare_ox (context_ox[fill_bank]),
      .prepare_oy (context_oy[fill_bank]),
      .level      (level),
      .map_lw     (context_lw[stage_bank[6]]),
      .map_lh     (context_lh[stage_bank[6]]),
      .set0_valid (set_valid[2*p]),
      .set0_word  (set_word[10*p +: 5]),
      .set0_mask  (set_mask[32*p +: 16]),
      .set1_valid (set_valid[2*p+1]),
      .set1_word  (set_word[10*p+5 +: 5]),
      .set1_mask  (set_mask[32*p+16 +: 16]),
      .drop       (lane_drop[p])
    );
  end

  // ------------------------------------------------------------
  // Occupancy bitmap
  // ------------------------------------------------------------

  logic        drain_bank;
  logic [4:0]  drain_word;
  logic [15:0] drain_mask;
  logic        drain_last;
  logic [5:0]  fill_words;

  tvm_bitmap bitmap (
    .clk        (core_clk),
    .reset      (reset),
    .set_bank   (stage_bank[7]),
    .set_valid  (set_valid),
    .set_word   (set_word),
    .set_mask   (set_mask),
    .drain_bank (drain_bank),
    .drain_load (stage_close[7]),
    .drain_read (grant_q),
    .drain_word (drain_word),
    .drain_mask (drain_mask),
    .drain_last (drain_last),
    .fill_words (fill_words)
  );

  // ------------------------------------------------------------
  // Bank swap and drain job
  // ------------------------------------------------------------

  // The close in the lane register swaps on the edge at which its
  // sets would land. No set reaches the closing bank on that edge, so
  // fill_words is already final.
  logic drain_pending;

  always_ff @(posedge core_clk)
    if (reset) begin
      drain_bank      <= 1'b1;
      drain_pending   <= 1'b0;
      drain_job_valid <= 1'b0;
    end else begin
      drain_job_valid <= stage_close[7];
      if (stage_close[7]) begin
        drain_bank    <= stage_bank[7];
        drain_pending <= 1'b1;
      end else if (grant_q && drain_last) begin
        drain_pending <= 1'b0;
      end
    end

  always_ff @(posedge core_clk)
    if (stage_close[7])
      drain_job_words <= fill_words == 6'd0 ? 6'd1 : fill_words;

  // ------------------------------------------------------------
  // Drain record
  // ------------------------------------------------------------

  logic [2:0]  record_level;
  logic [3:0]  record_index;
  logic [11:0] record_row;
  logic [11:0] record_col;
  logic [7:0]  record_ox;
  logic [7:0]  record_oy;

  // Word address to level and row inside the window
  always_comb begin
    if (!drain_word[4]) begin
      record_level = 3'd0;
      record_index = drain_word[3:0];
    end else if (!drain_word[3]) begin
      record_level = 3'd1;
      record_index = {1'b0, drain_word[2:0]};
    end else if (!drain_word[2]) begin
      record_level = 3'd2;
      record_index = {2'b0, drain_word[1:0]};
    end else if (!drain_word[1]) begin
      record_level = 3'd3;
      record_index = {3'b0, drain_word[0]};
    end else begin
      record_level = 3'd4;
      record_index = 4'd0;
    end
  end

  assign record_ox  = context_ox[drain_bank];
  assign record_oy  = context_oy[drain_bank];
  assign record_row = ({4'b0, record_oy} << (3'd4 - record_level)) | {8'b0, record_index};
  assign record_col = {4'b0, record_ox} << (3'd4 - record_level);

  always_ff @(posedge core_clk)
    if (reset)
      drain_valid <= 1'b0;
    else
      drain_valid <= grant_q;

  always_ff @(posedge core_clk)
    if (grant_q)
      drain_record <= {drain_last, drain_mask, record_col, record_row, record_level, context_obj[drain_bank]};

  // ------------------------------------------------------------
  // Drop count
  // ------------------------------------------------------------

  always_ff @(posedge core_clk)
    if (reset)
      stat_drop <= '0;
    else
      stat_drop <= 5'(lane_drop[0]) + 5'(lane_drop[1]) + 5'(lane_drop[2]) + 5'(lane_drop[3]);

  // ------------------------------------------------------------
  // Tile busy
  // ------------------------------------------------------------

  logic pipeline_busy;

  always_comb begin
    pipeline_busy = slot_valid;
    for (int k = 1; k < 8; k++)
      pipeline_busy = pipeline_busy || |stage_cov[k] || stage_close[k];
  end

  assign busy = bound || pipeline_busy || drain_pending || drain_valid || drain_job_valid || |stat_drop;

endmodule

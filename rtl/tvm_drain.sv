// ==============================================================
// tvm_drain.sv: drain arbiter, return bus and output queue
// ==============================================================

module tvm_drain #(
  parameter  int NUM_TILES    = 16,
  localparam int NUM_SEGMENTS = (NUM_TILES + 3) / 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [NUM_SEGMENTS-1:0]       stage_rst_n,

  // Tile drain ports
  input  logic [NUM_TILES-1:0]          drain_job_valid,
  input  logic [NUM_TILES-1:0][5:0]     drain_job_words,
  output logic [NUM_TILES-1:0]          drain_grant,
  input  logic [NUM_TILES-1:0]          drain_valid,
  input  logic [NUM_TILES-1:0][59:0]    drain_record,
  input  logic [NUM_TILES-1:0][4:0]     stat_drop,

  // Work records
  output logic                          rec_valid,
  output logic [63:0]                   rec_data,
  input  logic                          rec_ready,

  // Intake and register block
  output logic                          done_valid,
  output logic [3:0]                    done_tile,
  output logic                          event_record,
  output logic [4:0]                    drain_tiles,
  output logic [8:0]                    drop_count
);

  localparam int QUEUE_DEPTH   = 16;
  localparam int LAST_SEGMENT  = NUM_SEGMENTS - 1;
  localparam int RESERVE_BITS  = 2 * LAST_SEGMENT + 5;

  // Cycles from the grant register to the last return register
  function automatic int round_trip(input int segment);
    round_trip = 2 * (LAST_SEGMENT - segment) + 4;
  endfunction

  // ============================================================
  // Job transport
  // ============================================================

  logic [NUM_TILES-1:0]          job_arrive;
  logic [NUM_TILES-1:0][5:0]     job_words;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_job
    localparam int SEGMENT = t / 4;
    localparam int DEPTH   = NUM_SEGMENTS - SEGMENT;

    logic [DEPTH-1:0]      pipe_valid;
    logic [DEPTH-1:0][5:0] pipe_words;

    // One register per station east of the tile and one at the east end
    for (genvar k = 0; k < DEPTH; k++) begin : g_stage
      logic       feed_valid;
      logic [5:0] feed_words;

      if (k == 0) begin : g_first
        assign feed_valid = drain_job_valid[t];
        assign feed_words = drain_job_words[t];
      end else begin : g_next
        assign feed_valid = pipe_valid[k-1];
        assign feed_words = pipe_words[k-1];
      end

      always_ff @(posedge clk) begin
        if (!stage_rst_n[SEGMENT + k])
          pipe_valid[k] <= 1'b0;
        else
          pipe_valid[k] <= feed_valid;
      end

      always_ff @(posedge clk) begin
        if (feed_valid)
          pipe_words[k] <= feed_words;
      end
    end

    assign job_arrive[t] = pipe_valid[DEPTH-1];
    assign job_words[t]  = pipe_words[DEPTH-1];
  end

  // ============================================================
  // Arbiter
  // ============================================================

  logic [NUM_TILES-1:0][5:0]     words_left;
  logic [NUM_TILES-1:0]          has_words;
  logic [NUM_TILES-1:0]          slot_free;
  logic [NUM_TILES-1:0]          requesting;
  logic [NUM_TILES-1:0]          pointer_mask;
  logic [RESERVE_BITS:1]         reserved;
  logic [4:0]                    credits;
  logic                          credit_ok;
  logic                          pop_q;

  logic [NUM_TILES-1:0]          above;
  logic [NUM_TILES-1:0]          first_above;
  logic [NUM_TILES-1:0]          first_any;
  logic [NUM_TILES-1:0]          winner;
  logic                          grant;
  logic [3:0]                    grant_tile;
  logic [RESERVE_BITS:1]         grant_arrival;

  // A grant is allowed only where its record reaches the east end on a
  // cycle that no earlier grant has taken.
  always_comb begin
    logic [NUM_TILES-1:0] seen_above;
    logic [NUM_TILES-1:0] seen_any;

    for (int t = 0; t < NUM_TILES; t++) begin
      slot_free[t]  = ~reserved[round_trip(t / 4) + 1];
      requesting[t] = has_words[t] & slot_free[t] & credit_ok;
      above[t]      = requesting[t] & pointer_mask[t];
    end

    // First request at or after the pointer and first overall, each
    // found by a parallel prefix
    seen_above = above;
    seen_any   = requesting;
    for (int span = 1; span < NUM_TILES; span = span * 2) begin
      for (int k = NUM_TILES - 1; k >= span; k--) begin
        seen_above[k] = seen_above[k] | seen_above[k - span];
        seen_any[k]   = seen_any[k] | seen_any[k - span];
      end
    end

    first_above[0] = above[0];
    first_any[0]   = requesting[0];
    for (int k = 1; k < NUM_TILES; k++) begin
      first_above[k] = above[k] & ~seen_above[k-1];
      first_any[k]   = requesting[k] & ~seen_any[k-1];
    end

    winner = seen_above[NUM_TILES-1] ? first_above : first_any;

    grant      = |winner;
    grant_tile = '0;
    for (int t = 0; t < NUM_TILES; t++)
      if (winner[t])
        grant_tile = grant_tile | t[3:0];

    grant_arrival = '0;
    for (int t = 0; t < NUM_TILES; t++)
      if (winner[t])
        grant_arrival[round_trip(t / 4)] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_mask <= '0;
      reserved     <= '0;
      credits      <= 5'd16;
      credit_ok    <= 1'b1;
    end else begin
      if (grant)
        for (int t = 0; t < NUM_TILES; t++)
          pointer_mask[t] <= |(winner & ((NUM_TILES'(1) << t) - NUM_TILES'(1)));
      reserved <= {1'b0, reserved[RESERVE_BITS:2]} | grant_arrival;
      credits  <= credits - {4'd0, grant} + {4'd0, pop_q};
      // A grant is possible only with credit_ok set, so the count can
      // reach zero only from one.
      credit_ok <= pop_q | (credits > 5'd1) | (credit_ok & ~grant);
    end
  end

  // Job counters
  // has_words is kept as its own register beside the count, so the
  // request does not wait for a 6-bit compare.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (!rst_n) begin
        words_left[t] <= '0;
        has_words[t]  <= 1'b0;
      end else if (job_arrive[t]) begin
        words_left[t] <= job_words[t];
        has_words[t]  <= (job_words[t] != 6'd0);
      end else if (winner[t]) begin
        words_left[t] <= words_left[t] - 6'd1;
        has_words[t]  <= (words_left[t] != 6'd1);
      end
    end
  end

  // ============================================================
  // Grant transport
  // ============================================================

  // The grant register sits at the east end and feeds the last segment.
  // Every segment further west is one station register later.
  logic                          grant_valid_bus [NUM_SEGMENTS];
  logic [3:0]                    grant_tile_bus  [NUM_SEGMENTS];

  for (genvar s = 0; s < NUM_SEGMENTS; s++) begin : g_grant
    logic       feed_valid;
    logic [3:0] feed_tile;
    logic       feed_rst_n;

    if (s == LAST_SEGMENT) begin : g_east
      assign feed_valid = grant;
      assign feed_tile  = grant_tile;
      assign feed_rst_n = rst_n;
    end else begin : g_west
      assign feed_valid = grant_valid_bus[s+1];
      assign feed_tile  = grant_tile_bus[s+1];
      assign feed_rst_n = stage_rst_n[s];
    end

    always_ff @(posedge clk) begin
      if (!feed_rst_n)
        grant_valid_bus[s] <= 1'b0;
      else
        grant_valid_bus[s] <= feed_valid;
    end

    always_ff @(posedge clk) begin
      if (feed_valid)
        grant_tile_bus[s] <= feed_tile;
    end

    for (genvar t = 4 * s; t < 4 * s + 4 && t < NUM_TILES; t++) begin : g_tile
      always_ff @(posedge clk) begin
        if (!stage_rst_n[s])
          drain_grant[t] <= 1'b0;
        else
          drain_grant[t] <= grant_valid_bus[s] & (grant_tile_bus[s] == 4'(t));
      end
    end
  end

  // ============================================================
  // Return bus
  // ============================================================

  logic                          return_valid [NUM_SEGMENTS];
  logic [63:0]                   return_data  [NUM_SEGMENTS];

  for (genvar s = 0; s < NUM_SEGMENTS; s++) begin : g_return
    logic        feed_valid;
    logic [63:0] feed_data;
    logic        merge_valid;
    logic [63:0] merge_data;

    if (s == 0) begin : g_west_end
      assign feed_valid = 1'b0;
      assign feed_data  = '0;
    end else begin : g_station
      assign feed_valid = return_valid[s-1];
      assign feed_data  = return_data[s-1];
    end

    // Reservations keep every source of the merge exclusive
    always_comb begin
      merge_valid = feed_valid;
      merge_data  = feed_valid ? feed_data : '0;
      for (int t = 4 * s; t < 4 * s + 4 && t < NUM_TILES; t++) begin
        merge_valid = merge_valid | drain_valid[t];
        if (drain_valid[t])
          merge_data = merge_data | {t[3:0], drain_record[t]};
      end
    end

    always_ff @(posedge clk) begin
      if (!stage_rst_n[s])
        return_valid[s] <= 1'b0;
      else
        return_valid[s] <= merge_valid;
    end

    always_ff @(posedge clk) begin
      if (merge_valid)
        return_data[s] <= merge_data;
    end
  end

  // ============================================================
  // Drop statistics
  // ============================================================

  // Each station adds the drop counts of its own tiles to the sum from
  // the station west of it. The counts and sums have no reset: the tiles
  // clear their counts within the minimum reset, which flushes the chain.
  logic [NUM_TILES-1:0][4:0]     tile_drop;
  logic [8:0]                    drop_sum [NUM_SEGMENTS];

  // A tile's count leaves it late in the cycle, and the station's adder
  // with the wire from the tile does not fit in the rest. Each count is
  // therefore registered before its station adds it.
  always_ff @(posedge clk) begin
    tile_drop <= stat_drop;
  end

  for (genvar s = 0; s < NUM_SEGMENTS; s++) begin : g_drop
    logic [8:0] feed_sum;
    logic [8:0] merge_sum;

    if (s == 0) begin : g_west_end
      assign feed_sum = '0;
    end else begin : g_station
      assign feed_sum = drop_sum[s-1];
    end

    always_comb begin
      merge_sum = feed_sum;
      for (int t = 4 * s; t < 4 * s + 4 && t < NUM_TILES; t++)
        merge_sum = merge_sum + {4'd0, tile_drop[t]};
    end

    always_ff @(posedge clk) begin
      drop_sum[s] <= merge_sum;
    end
  end

  assign drop_count = drop_sum[LAST_SEGMENT];

  // ============================================================
  // Output queue
  // ============================================================

  logic [QUEUE_DEPTH-1:0][63:0]  queue_data;
  logic [3:0]                    write_ptr;
  logic [3:0]                    read_ptr;
  logic [4:0]                    queue_count;
  logic [4:0]                    count_kept;
  logic [4:0]                    count_popped;
  logic                          queue_nonempty;
  logic                          push;
  logic                          pop;
  logic                          output_load;
  logic [63:0]                   head_data;

  assign push        = return_valid[LAST_SEGMENT];
  assign output_load = ~rec_valid | rec_ready;
  assign pop         = output_load & queue_nonempty;
  assign head_data   = queue_data[read_ptr];

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++)
      if (push && (write_ptr == e[3:0]))
        queue_data[e] <= return_data[LAST_SEGMENT];
  end

  // Both next counts are formed ahead of rec_ready, which then only
  // selects between them.
  assign count_kept   = queue_count + {4'd0, push};
  assign count_popped = queue_count + {4'd0, push} - 5'd1;

  // rec_ready reaches the load enable and read pointer without a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= '0;
      read_ptr       <= '0;
      queue_count    <= '0;
      queue_nonempty <= 1'b0;
      rec_valid      <= 1'b0;
      pop_q          <= 1'b0;
    end else begin
      write_ptr      <= write_ptr + {3'd0, push};
      read_ptr       <= read_ptr + {3'd0, pop};
      queue_count    <= pop ? count_popped : count_kept;
      queue_nonempty <= pop ? (count_popped != 5'd0) : (count_kept != 5'd0);
      pop_q          <= pop;
      if (output_load)
        rec_valid <= queue_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      rec_data <= head_data;
  end

  // ============================================================
  // Reports
  // ============================================================

  logic [4:0] busy_count;

  always_comb begin
    busy_count = '0;
    for (int t = 0; t < NUM_TILES; t++)
      busy_count = busy_count + {4'd0, has_words[t]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid   <= 1'b0;
      event_record <= 1'b0;
      drain_tiles  <= '0;
    end else begin
      done_valid   <= push & return_data[LAST_SEGMENT][59];
      event_record <= rec_valid & rec_ready;
      drain_tiles  <= busy_count;
    end
  end

  always_ff @(posedge clk) begin
    done_tile <= return_data[LAST_SEGMENT][63:60];
  end

endmodule

// ==============================================================
// tvm_intake.sv: skid buffer, window table and issue queue
// ==============================================================

module tvm_intake #(
  parameter int NUM_TILES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Quad stream
  input  logic [3:0]            quad_valid,
  input  logic [639:0]          quad_data,
  output logic                  quad_ready,

  // Register block and drain arbiter
  input  logic [7:0]            lod_bias,
  input  logic                  done_valid,
  input  logic [3:0]            done_tile,

  // Issue to the dispatch register
  output logic [3:0]            issue_valid,
  output logic [3:0][3:0]       issue_tile,
  output logic [3:0][1:0]       issue_kind,
  output logic [3:0][131:0]     issue_data,
  output logic [NUM_TILES-1:0]  issue_tiles,

  // Events and status
  output logic [2:0]            event_quad,
  output logic [2:0]            event_not_open,
  output logic [2:0]            event_dup_open,
  output logic [2:0]            event_bad_close,
  output logic [2:0]            event_reserved,
  output logic [2:0]            event_no_tile,
  output logic [NUM_TILES-1:0]  bound_tiles,
  output logic [4:0]            queue_occupancy
);

  localparam int QUEUE_DEPTH = 16;
  localparam int NUM_SLOTS   = 32;
  localparam int SLOT_DEPTH  = 10;
  localparam int SEARCH_BITS = 2 * NUM_TILES;

  localparam logic [1:0] KIND_QUAD  = 2'd0;
  localparam logic [1:0] KIND_OPEN  = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  // Saturating add of two counts held as thermometers (bit k: count > k)
  function automatic logic [3:0] therm_add(input logic [3:0] a, input logic [3:0] b);
    therm_add[0] = a[0] | b[0];
    therm_add[1] = a[1] | b[1] | (a[0] & b[0]);
    therm_add[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    therm_add[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

  // Saturating count of sixteen bits as a thermometer, by a balanced tree
  function automatic logic [3:0] therm_count(input logic [15:0] bits);
    logic [3:0] level [16];
    for (int k = 0; k < 16; k++)
      level[k] = {3'b000, bits[k]};
    for (int span = 1; span < 16; span = span * 2)
      for (int k = 0; k < 16; k = k + 2 * span)
        level[k] = therm_add(level[k], level[k + span]);
    therm_count = level[0];
  endfunction

  function automatic logic therm_equals(input logic [3:0] count, input int value);
    if (value == 0)
      therm_equals = ~count[0];
    else if (value == 4)
      therm_equals = count[3];
    else
      therm_equals = count[value-1] & ~count[value];
  endfunction

  function automatic logic [3:0] tile_encode(input logic [NUM_TILES-1:0] onehot);
    tile_encode = '0;
    for (int t = 0; t < NUM_TILES; t++)
      if (onehot[t])
        tile_encode = tile_encode | t[3:0];
  endfunction

  // ============================================================
  // Skid buffer
  // ============================================================

  // The head is a fixed register, so the compare stage reads it
  // without a pointer mux. The spare takes the beat that arrives
  // while quad_ready falls.
  logic [3:0]          head_valid;
  logic [3:0][149:0]   head_slot;
  logic [3:0]          spare_valid;
  logic [3:0][149:0]   spare_slot;
  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;
  logic                accept;
  logic                compare_go;
  logic                head_from_input;
  logic                head_load;
  logic                spare_from_input;
  logic                room_ok;
  logic                pass_free;
  logic                pass_room;

  assign accept = quad_ready & (|quad_valid);

  always_comb begin
    head_from_input  = accept & ((skid_count == 2'd0) | ((skid_count == 2'd1) & compare_go));
    spare_from_input = accept & ~head_from_input;

    skid_count_next = skid_count;
    if (accept && !compare_go)
      skid_count_next = skid_count + 2'd1;
    else if (!accept && compare_go)
      skid_count_next = skid_count - 2'd1;
  end

  // Head load
  // The head loads from the input when it is empty or drains, and from
  // the spare when it drains with two beats held. The enable is written
  // out in terms of the stage handshakes, so the issue count reaches the
  // head's clock gate through the room check alone, and the data select
  // depends on skid_count only.
  always_comb begin
    logic head_now;
    logic head_wait;

    head_now  = accept & (skid_count == 2'd0);
    head_wait = (accept & (skid_count == 2'd1)) | (skid_count == 2'd2);
    head_load = head_now | (head_wait & pass_free) | (head_wait & pass_room & room_ok);
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_count == 2'd2) begin
        head_valid <= spare_valid;
        head_slot  <= spare_slot;
      end else begin
        head_valid <= quad_valid;
        for (int i = 0; i < 4; i++)
          head_slot[i] <= quad_data[160*i +: 150];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_from_input) begin
      spare_valid <= quad_valid;
      for (int i = 0; i < 4; i++)
        spare_slot[i] <= quad_data[160*i +: 150];
    end
  end

  // Ready is registered, so it promises room for the beat of the next
  // edge only, counting the beat taken on this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      quad_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      quad_ready <= ~skid_count_next[1];
    end
  end

  // ============================================================
  // Compare stage
  // ============================================================

  logic [3:0][1:0]               head_kind;
  logic [3:0][15:0]              head_obj;
  logic [3:0][131:0]             head_data;
  logic [3:0][NUM_TILES-1:0]     head_hit;

  logic [NUM_TILES-1:0]          table_valid;
  logic [NUM_TILES-1:0][15:0]    table_obj;
  logic [7:0]                    bias;

  // Resolve stage registers, declared here for the forwarding compares
  logic                          resolve_full;
  logic                          resolve_go;
  logic [3:0]                    resolve_valid;
  logic [3:0][1:0]               resolve_kind;
  logic [3:0][15:0]              resolve_obj;
  logic [3:0][131:0]             resolve_data;
  logic [3:0]                    table_open;
  logic [3:0][3:0]               table_tile;
  logic [3:0][3:0]               beat_match;
  logic [3:0][3:0]               prior_match;

  logic [3:0][3:0]               same_beat;
  logic [3:0][3:0]               same_prior;

  always_ff @(posedge clk) begin
    bias <= lod_bias;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_kind[i] = head_slot[i][1:0];
      head_obj[i]  = head_slot[i][17:2];

      case (head_kind[i])
        KIND_QUAD: head_data[i] = head_slot[i][149:18];
        KIND_OPEN: head_data[i] = {84'd0, bias, head_slot[i][41:18], head_obj[i]};
        default:   head_data[i] = '0;
      endcase

      for (int t = 0; t < NUM_TILES; t++)
        head_hit[i][t] = table_valid[t] & (table_obj[t] == head_obj[i]);

      // Earlier slots of this beat
      for (int j = 0; j < 4; j++)
        same_beat[i][j] = (j < i) & head_valid[j] & (head_obj[j] == head_obj[i]);

      // Slots of the beat that the resolve stage retires this cycle,
      // whose table update lands on the same edge
      for (int j = 0; j < 4; j++)
        same_prior[i][j] = resolve_go & resolve_valid[j] & (resolve_obj[j] == head_obj[i]);
    end
  end

  assign compare_go = (skid_count != 2'd0) & (~resolve_full | resolve_go);

  always_ff @(posedge clk) begin
    if (!rst_n)
      resolve_full <= 1'b0;
    else if (compare_go || resolve_go)
      resolve_full <= compare_go;
  end

  always_ff @(posedge clk) begin
    if (compare_go) begin
      resolve_valid <= head_valid;
      resolve_kind  <= head_kind;
      resolve_obj   <= head_obj;
      resolve_data  <= head_data;
      beat_match    <= same_beat;
      prior_match   <= same_prior;
      for (int i = 0; i < 4; i++) begin
        table_open[i] <= |head_hit[i];
        table_tile[i] <= tile_encode(head_hit[i]);
      end
    end
  end

  // ============================================================
  // Resolve stage
  // ============================================================

  // Free tiles from the pointer upwards, then from tile 0
  logic [NUM_TILES-1:0]          pointer_mask;
  logic [SEARCH_BITS-1:0]        search;
  logic [3:0]                    search_scan [SEARCH_BITS];
  logic [3:0]                    search_before [SEARCH_BITS];
  logic [3:0][NUM_TILES-1:0]     candidate;
  logic [3:0]                    free_count;

  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      search[t]             = ~table_valid[t] & pointer_mask[t];
      search[t + NUM_TILES] = ~table_valid[t] & ~pointer_mask[t];
    end

    for (int k = 0; k < SEARCH_BITS; k++)
      search_scan[k] = {3'b000, search[k]};

    for (int span = 1; span < SEARCH_BITS; span = span * 2)
      for (int k = SEARCH_BITS - 1; k >= span; k--)
        search_scan[k] = therm_add(search_scan[k], search_scan[k - span]);

    search_before[0] = 4'b0000;
    for (int k = 1; k < SEARCH_BITS; k++)
      search_before[k] = search_scan[k-1];

    for (int n = 0; n < 4; n++)
      for (int t = 0; t < NUM_TILES; t++)
        candidate[n][t] = (search[t] & therm_equals(search_before[t], n))
                        | (search[t + NUM_TILES] & therm_equals(search_before[t + NUM_TILES], n));

    free_count = search_scan[SEARCH_BITS-1];
  end

  // State of the previous beat after each of its slots
  logic [3:0]                    prior_open;
  logic [3:0][3:0]               prior_tile;

  // Slots in stream order, each seeing the commands before it
  logic [3:0]                    slot_ok;
  logic [3:0]                    slot_seen_open;
  logic [3:0][3:0]               slot_tile;
  logic [3:0]                    open_taken;
  logic [3:0][3:0]               after_tile;
  logic [3:0]                    after_open;

  always_comb begin
    logic [1:0]       opens_before;
    logic [3:0]       offered;
    logic             seen_open;
    logic [3:0]       seen_tile;

    opens_before = '0;
    for (int i = 0; i < 4; i++) begin
      seen_open = table_open[i];
      seen_tile = table_tile[i];
      for (int j = 0; j < 4; j++) begin
        if (prior_match[i][j]) begin
          seen_open = prior_open[j];
          seen_tile = prior_tile[j];
        end
      end
      for (int j = 0; j < i; j++) begin
        if (beat_match[i][j]) begin
          seen_open = after_open[j];
          seen_tile = after_tile[j];
        end
      end

      offered = tile_encode(candidate[opens_before]);

      case (resolve_kind[i])
        KIND_QUAD:  slot_ok[i] = resolve_valid[i] & seen_open;
        KIND_OPEN:  slot_ok[i] = resolve_valid[i] & ~seen_open & free_count[opens_before];
        KIND_CLOSE: slot_ok[i] = resolve_valid[i] & seen_open;
        default:    slot_ok[i] = 1'b0;
      endcase

      open_taken[i]     = slot_ok[i] & (resolve_kind[i] == KIND_OPEN);
      slot_seen_open[i] = seen_open;
      slot_tile[i]      = (resolve_kind[i] == KIND_OPEN) ? offered : seen_tile;

      after_open[i] = seen_open;
      after_tile[i] = seen_tile;
      if (open_taken[i]) begin
        after_open[i] = 1'b1;
        after_tile[i] = offered;
      end
      if (slot_ok[i] && (resolve_kind[i] == KIND_CLOSE))
        after_open[i] = 1'b0;

      opens_before = opens_before + {1'b0, open_taken[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_go) begin
      prior_open <= after_open;
      prior_tile <= after_tile;
    end
  end

  // Table update
  logic [3:0][NUM_TILES-1:0]     slot_onehot;
  logic [NUM_TILES-1:0]          tile_opened;
  logic [NUM_TILES-1:0]          tile_closed;
  logic [NUM_TILES-1:0]          last_opened;
  logic [NUM_TILES-1:0][15:0]    opened_obj;

  always_comb begin
    tile_opened = '0;
    tile_closed = '0;
    last_opened = '0;
    opened_obj  = '0;
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < NUM_TILES; t++)
        slot_onehot[i][t] = (slot_tile[i] == t[3:0]);
      if (open_taken[i]) begin
        tile_opened = tile_opened | slot_onehot[i];
        last_opened = slot_onehot[i];
        for (int t = 0; t < NUM_TILES; t++)
          if (slot_onehot[i][t])
            opened_obj[t] = resolve_obj[i];
      end
      if (slot_ok[i] && (resolve_kind[i] == KIND_CLOSE))
        tile_closed = tile_closed | slot_onehot[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid  <= '0;
      pointer_mask <= '0;
    end else if (resolve_go) begin
      table_valid <= (table_valid | tile_opened) & ~tile_closed;
      if (|tile_opened)
        for (int t = 0; t < NUM_TILES; t++)
          pointer_mask[t] <= |(last_opened & ((NUM_TILES'(1) << t) - NUM_TILES'(1)));
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++)
      if (resolve_go && tile_opened[t])
        table_obj[t] <= opened_obj[t];
  end

  // ============================================================
  // Payload slots
  // ============================================================

  // Slot i of a beat is only ever stored in column i, so the payload
  // has no write select. The entries of one window leave in stream
  // order, so a column holds its entries longer the later its slot in
  // the beat, and the later columns are deeper.
  localparam int COLUMN_DEPTH [4] = '{7, 7, 8, 10};
  localparam int COLUMN_BASE  [4] = '{0, 7, 14, 22};

  logic [NUM_SLOTS-1:0]                 slot_used;
  logic [NUM_SLOTS-1:0][1:0]            slot_kind;
  logic [NUM_SLOTS-1:0][131:0]          slot_data;
  logic [3:0][SLOT_DEPTH-1:0]           column_write;
  logic [3:0]                           column_ready;
  logic [3:0][4:0]                      write_slot;
  logic                                 slots_ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_write[i] = '0;
      write_slot[i]   = '0;
      column_ready[i] = ~resolve_valid[i];
      for (int e = COLUMN_DEPTH[i] - 1; e >= 0; e--) begin
        if (!slot_used[COLUMN_BASE[i]+e]) begin
          column_write[i] = SLOT_DEPTH'(1) << e;
          write_slot[i]   = 5'(COLUMN_BASE[i] + e);
          column_ready[i] = 1'b1;
        end
      end
    end

    slots_ready = &column_ready;
  end

  // Every valid slot of the beat is written, dropped or not, so the
  // write enables come from registers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < COLUMN_DEPTH[i]; e++) begin
        if (resolve_full && resolve_valid[i] && column_write[i][e]) begin
          slot_kind[COLUMN_BASE[i]+e] <= resolve_kind[i];
          slot_data[COLUMN_BASE[i]+e] <= resolve_data[i];
        end
      end
    end
  end

  // ============================================================
  // Issue order
  // ============================================================

  // Each entry keeps its payload slot, its tile, and the number of
  // older entries of the same tile. Its valid and eligible bits are
  // registers loaded from the next state of the order, so the issue
  // scan starts at flops rather than at a compare on queue_count.
  logic [4:0]                      queue_count;
  logic [4:0]                      queue_status;
  logic [QUEUE_DEPTH-1:0]          order_valid;
  logic [QUEUE_DEPTH-1:0]          order_eligible;
  logic [3:0][QUEUE_DEPTH-1:0]     lane_eligible;
  logic [QUEUE_DEPTH-1:0]          room_eligible;
  logic [QUEUE_DEPTH-1:0][4:0]     order_slot;
  logic [QUEUE_DEPTH-1:0][3:0]     order_tile;
  logic [QUEUE_DEPTH-1:0]          order_close;
  logic [QUEUE_DEPTH-1:0][3:0]     order_older;
  logic [QUEUE_DEPTH-1:0]          order_first;
  logic [NUM_TILES-1:0][4:0]       tile_pending;
  logic [NUM_TILES-1:0]            drain_busy;
  logic                            done_valid_q;
  logic [3:0]                      done_tile_q;

  logic [QUEUE_DEPTH-1:0]          issue;
  logic [3:0]                      issue_scan [QUEUE_DEPTH];
  logic [3:0]                      issue_before [QUEUE_DEPTH];
  logic [3:0]                      issue_total;
  logic [3:0]                      lane_scan [4][QUEUE_DEPTH];
  logic [3:0]                      lane_total;
  logic [3:0][QUEUE_DEPTH-1:0]     lane_select;
  logic [3:0][NUM_SLOTS-1:0]       lane_slot;
  logic [3:0][3:0]                 lane_tile;
  logic [NUM_SLOTS-1:0]            slot_freed;
  logic [3:0]                      dispatch_valid;
  logic [3:0][3:0]                 dispatch_tile;
  logic [3:0][NUM_SLOTS-1:0]       dispatch_slot;

  // Oldest four eligible entries
  // The eligible bits have equal copies: order_eligible for the queue's
  // next state, one lane_eligible for each dispatch slot and
  // room_eligible for the room check. Each scan then starts at flops
  // of small fanout.
  always_comb begin
    for (int p = 0; p < QUEUE_DEPTH; p++)
      issue_scan[p] = {3'b000, order_eligible[p]};

    for (int span = 1; span < QUEUE_DEPTH; span = span * 2)
      for (int p = QUEUE_DEPTH - 1; p >= span; p--)
        issue_scan[p] = therm_add(issue_scan[p], issue_scan[p - span]);

    issue_before[0] = 4'b0000;
    for (int p = 1; p < QUEUE_DEPTH; p++)
      issue_before[p] = issue_scan[p-1];

    for (int p = 0; p < QUEUE_DEPTH; p++)
      issue[p] = order_eligible[p] & ~issue_before[p][3];

    issue_total = therm_count(room_eligible);
  end

  // Dispatch select, one scan for each slot
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < QUEUE_DEPTH; p++)
        lane_scan[n][p] = {3'b000, lane_eligible[n][p]};

      for (int span = 1; span < QUEUE_DEPTH; span = span * 2)
        for (int p = QUEUE_DEPTH - 1; p >= span; p--)
          lane_scan[n][p] = therm_add(lane_scan[n][p], lane_scan[n][p - span]);

      lane_total[n]     = lane_scan[n][QUEUE_DEPTH-1][n];
      lane_select[n][0] = (n == 0) & lane_eligible[n][0];
      for (int p = 1; p < QUEUE_DEPTH; p++)
        lane_select[n][p] = (p >= n) & lane_eligible[n][p] & therm_equals(lane_scan[n][p-1], n);
    end
  end

  // Dispatch slot n takes the n-th issued entry
  always_comb begin
    slot_freed  = '0;
    issue_tiles = '0;
    for (int n = 0; n < 4; n++) begin
      lane_tile[n] = '0;
      lane_slot[n] = '0;
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        lane_tile[n] = lane_tile[n] | ({4{lane_select[n][p]}} & order_tile[p]);
        for (int s = 0; s < NUM_SLOTS; s++)
          lane_slot[n][s] = lane_slot[n][s] | (lane_select[n][p] & (order_slot[p] == s[4:0]));
      end
      slot_freed = slot_freed | lane_slot[n];
    end

    for (int p = 0; p < QUEUE_DEPTH; p++)
      for (int t = 0; t < NUM_TILES; t++)
        if (issue[p] && (order_tile[p] == t[3:0]))
          issue_tiles[t] = 1'b1;
  end

  // Dispatch select register
  // A payload slot is freed on the issue edge but read in the cycle
  // after it. Its next write lands one edge later at the earliest,
  // because the write select comes from the slot_used register, so the
  // dispatch register still takes the payload of the issued entry.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dispatch_valid <= '0;
    else
      dispatch_valid <= lane_total;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (lane_total[n]) begin
        dispatch_tile[n] <= lane_tile[n];
        dispatch_slot[n] <= lane_slot[n];
      end
    end
  end

  // Payload select
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      issue_valid[n] = dispatch_valid[n];
      issue_tile[n]  = dispatch_tile[n];
      issue_kind[n]  = '0;
      issue_data[n]  = '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        issue_kind[n] = issue_kind[n] | ({2{dispatch_slot[n][s]}} & slot_kind[s]);
        issue_data[n] = issue_data[n] | ({132{dispatch_slot[n][s]}} & slot_data[s]);
      end
    end
  end

  // ============================================================
  // Append register
  // ============================================================

  // The resolved slots wait here one cycle before they join the
  // queue, so that the free-tile search and the binding end at a
  // register and the queue append starts from one. Each slot's
  // payload column was reserved when it left the resolve stage.
  logic                            append_full;
  logic                            append_go;
  logic [3:0]                      append_ok;
  logic [3:0][3:0]                 append_tile;
  logic [3:0]                      append_close;
  logic [3:0][4:0]                 append_slot;
  logic [3:0][2:0]                 append_rank;
  logic [2:0]                      append_count;
  logic [3:0][2:0]                 resolve_rank;
  logic [2:0]                      resolve_count;

  always_comb begin
    resolve_count = '0;
    for (int i = 0; i < 4; i++) begin
      resolve_rank[i] = resolve_count;
      resolve_count   = resolve_count + {2'b00, slot_ok[i]};
    end
  end

  assign resolve_go = resolve_full & slots_ready & (~append_full | append_go);
  assign pass_free  = ~resolve_full | (slots_ready & ~append_full);
  assign pass_room  = slots_ready & append_full;

  always_ff @(posedge clk) begin
    if (!rst_n)
      append_full <= 1'b0;
    else if (resolve_go || append_go)
      append_full <= resolve_go;
  end

  always_ff @(posedge clk) begin
    if (resolve_go) begin
      append_ok    <= slot_ok;
      append_tile  <= slot_tile;
      append_slot  <= write_slot;
      append_rank  <= resolve_rank;
      append_count <= resolve_count;
      for (int i = 0; i < 4; i++)
        append_close[i] <= (resolve_kind[i] == KIND_CLOSE);
    end
  end

  // Room check, counting the entries issued in this cycle
  logic [5:0]                      room_need;
  logic [3:0]                      room_short;
  logic [4:0]                      remain_count;

  always_comb begin
    room_need    = {1'b0, queue_count} + {3'b000, append_count};
    remain_count = queue_count - (5'(issue_total[0]) + 5'(issue_total[1]) + 5'(issue_total[2]) + 5'(issue_total[3]));
  end

  // The append goes when the entries beyond the sixteenth are covered
  // by this cycle's issues.
  always_comb begin
    for (int k = 0; k < 4; k++)
      room_short[k] = (room_need == 6'(17 + k));

    room_ok = 1'b1;
    for (int k = 0; k < 4; k++)
      room_ok = room_ok & (~room_short[k] | issue_total[k]);

    append_go = append_full & room_ok;
  end

  // Entries formed from the surviving slots
  logic [3:0]                      survive;
  logic [3:0][2:0]                 survive_rank;
  logic [2:0]                      survive_count;
  logic [3:0][3:0]                 new_older;
  logic [3:0]                      new_first;
  logic [3:0]                      new_held;
  logic [NUM_TILES-1:0]            busy_kept;
  logic [NUM_TILES-1:0]            done_clear;
  logic [3:0][NUM_TILES-1:0]       append_onehot;

  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      done_clear[t] = done_valid_q & (done_tile_q == t[3:0]);
      busy_kept[t]  = drain_busy[t] & ~done_clear[t];
    end

    survive_count = '0;
    for (int i = 0; i < 4; i++) begin
      survive[i]      = append_ok[i] & append_go;
      survive_rank[i] = append_rank[i];
      survive_count   = survive_count + {2'b00, survive[i]};
      for (int t = 0; t < NUM_TILES; t++)
        append_onehot[i][t] = (append_tile[i] == t[3:0]);
    end

    // Older entries of the tile: those left in the queue after this
    // cycle's issue, then the earlier new entries of the beat
    for (int i = 0; i < 4; i++) begin
      logic [4:0] older;
      older = '0;
      for (int t = 0; t < NUM_TILES; t++)
        if (append_onehot[i][t])
          older = older | (tile_pending[t] - {4'd0, issue_tiles[t]});
      for (int j = 0; j < i; j++)
        older = older + {4'd0, append_ok[j] & (append_tile[j] == append_tile[i])};
      new_older[i] = older[3:0];
      new_first[i] = (older == 5'd0);
      new_held[i]  = append_close[i] & (|(append_onehot[i] & busy_kept));
    end
  end

  // Collapse and append
  logic [QUEUE_DEPTH-1:0][3:0]     next_older;
  logic [QUEUE_DEPTH-1:0]          next_first;
  logic [QUEUE_DEPTH-1:0]          next_held;
  logic [QUEUE_DEPTH-1:0]          tile_leaves;
  logic [QUEUE_DEPTH-1:0]          position_load;
  logic [QUEUE_DEPTH-1:0][4:0]     position_slot;
  logic [QUEUE_DEPTH-1:0][3:0]     position_tile;
  logic [QUEUE_DEPTH-1:0]          position_close;
  logic [QUEUE_DEPTH-1:0][3:0]     position_older;
  logic [QUEUE_DEPTH-1:0]          position_first;
  logic [QUEUE_DEPTH-1:0]          position_held;
  logic [QUEUE_DEPTH-1:0]          remain_at;
  logic                            take;

  always_comb begin
    // An entry loses one older entry when the head of its tile issues
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      tile_leaves[p] = 1'b0;
      for (int q = 0; q < p; q++)
        tile_leaves[p] = tile_leaves[p] | (issue[q] & (order_tile[q] == order_tile[p]));
      next_older[p] = order_older[p] - {3'd0, tile_leaves[p]};
      next_first[p] = order_first[p] | ((order_older[p] == 4'd1) & tile_leaves[p]);
      // Held ignores this cycle's issues, which is exact because two
      // closes of one tile always have an open between them.
      next_held[p]  = order_close[p] & (|(busy_kept & (NUM_TILES'(1) << order_tile[p])));
    end

    for (int p = 0; p < QUEUE_DEPTH; p++)
      remain_at[p] = (remain_count == p[4:0]);

    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      position_load[p]  = 1'b0;
      position_slot[p]  = '0;
      position_tile[p]  = '0;
      position_close[p] = 1'b0;
      position_older[p] = '0;
      position_first[p] = 1'b0;
      position_held[p]  = 1'b0;

      for (int s = 0; s <= 4; s++) begin
        if (p + s < QUEUE_DEPTH) begin
          take = order_valid[p+s] & ~issue[p+s] & therm_equals(issue_before[p+s], s);
          if (take) begin
            position_load[p]  = 1'b1;
            position_slot[p]  = position_slot[p]  | order_slot[p+s];
            position_tile[p]  = position_tile[p]  | order_tile[p+s];
            position_close[p] = position_close[p] | order_close[p+s];
            position_older[p] = position_older[p] | next_older[p+s];
            position_first[p] = position_first[p] | next_first[p+s];
            position_held[p]  = position_held[p]  | next_held[p+s];
          end
        end
      end

      for (int i = 0; i < 4; i++) begin
        take = 1'b0;
        for (int r = 0; r < 4; r++)
          if (p >= r)
            take = take | (survive[i] & (survive_rank[i] == r[2:0]) & remain_at[p-r]);
        if (take) begin
          position_load[p]  = 1'b1;
          position_slot[p]  = position_slot[p]  | append_slot[i];
          position_tile[p]  = position_tile[p]  | append_tile[i];
          position_close[p] = position_close[p] | append_close[i];
          position_older[p] = position_older[p] | new_older[i];
          position_first[p] = position_first[p] | new_first[i];
          position_held[p]  = position_held[p]  | new_held[i];
        end
      end
    end
  end

  // Positions below the next count are exactly those loaded
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid    <= '0;
      order_eligible <= '0;
    end else begin
      order_valid    <= position_load;
      order_eligible <= position_load & position_first & ~position_held;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_eligible <= '0;
    else
      for (int n = 0; n < 4; n++)
        lane_eligible[n] <= position_load & position_first & ~position_held;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      room_eligible <= '0;
    else
      room_eligible <= position_load & position_first & ~position_held;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      if (position_load[p]) begin
        order_slot[p]  <= position_slot[p];
        order_tile[p]  <= position_tile[p];
        order_close[p] <= position_close[p];
        order_older[p] <= position_older[p];
        order_first[p] <= position_first[p];
      end
    end
  end

  // Slot use, per-tile counts and drain-busy bits
  logic [NUM_SLOTS-1:0]            slot_taken;
  logic [NUM_TILES-1:0]            close_issued;
  logic [NUM_TILES-1:0][2:0]       tile_added;

  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int e = 0; e < COLUMN_DEPTH[i]; e++)
        slot_taken[COLUMN_BASE[i]+e] = resolve_go & slot_ok[i] & column_write[i][e];

    close_issued = '0;
    for (int p = 0; p < QUEUE_DEPTH; p++)
      for (int t = 0; t < NUM_TILES; t++)
        if (issue[p] && order_close[p] && (order_tile[p] == t[3:0]))
          close_issued[t] = 1'b1;

    for (int t = 0; t < NUM_TILES; t++) begin
      tile_added[t] = '0;
      for (int i = 0; i < 4; i++)
        tile_added[t] = tile_added[t] + {2'b00, survive[i] & append_onehot[i][t]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used    <= '0;
      tile_pending <= '0;
      drain_busy   <= '0;
      done_valid_q <= 1'b0;
    end else begin
      slot_used    <= (slot_used & ~slot_freed) | slot_taken;
      for (int t = 0; t < NUM_TILES; t++)
        tile_pending[t] <= tile_pending[t] - {4'd0, issue_tiles[t]} + {2'b00, tile_added[t]};
      drain_busy   <= busy_kept | close_issued;
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tile_q <= done_tile;
  end

  // The register block at the far end of the spine reads its own copy of
  // the count, so that its wire does not load the room check. The keep
  // attributes stop synthesis from merging the two equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= remain_count + {2'b00, survive_count};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_status <= '0;
    else
      queue_status <= remain_count + {2'b00, survive_count};
  end

  // ============================================================
  // Events and status
  // ============================================================

  // Outcomes are registered per slot and counted a cycle later, so the
  // event registers, which feed the register block at the far end of
  // the spine, have no lookup logic in front of them.
  logic [3:0] outcome_quad;
  logic [3:0] outcome_not_open;
  logic [3:0] outcome_dup_open;
  logic [3:0] outcome_bad_close;
  logic [3:0] outcome_reserved;
  logic [3:0] outcome_no_tile;
  logic [3:0] looked_up;

  assign looked_up = {4{resolve_go}} & resolve_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_quad      <= '0;
      outcome_not_open  <= '0;
      outcome_dup_open  <= '0;
      outcome_bad_close <= '0;
      outcome_reserved  <= '0;
      outcome_no_tile   <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        outcome_quad[i]      <= looked_up[i] & (resolve_kind[i] == KIND_QUAD);
        outcome_not_open[i]  <= looked_up[i] & (resolve_kind[i] == KIND_QUAD) & ~slot_seen_open[i];
        outcome_dup_open[i]  <= looked_up[i] & (resolve_kind[i] == KIND_OPEN) & slot_seen_open[i];
        outcome_no_tile[i]   <= looked_up[i] & (resolve_kind[i] == KIND_OPEN) & ~slot_seen_open[i] & ~slot_ok[i];
        outcome_bad_close[i] <= looked_up[i] & (resolve_kind[i] == KIND_CLOSE) & ~slot_seen_open[i];
        outcome_reserved[i]  <= looked_up[i] & (resolve_kind[i] == 2'd3);
      end
    end
  end

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_quad      <= '0;
      event_not_open  <= '0;
      event_dup_open  <= '0;
      event_bad_close <= '0;
      event_reserved  <= '0;
      event_no_tile   <= '0;
    end else begin
      event_quad      <= count_ones(outcome_quad);
      event_not_open  <= count_ones(outcome_not_open);
      event_dup_open  <= count_ones(outcome_dup_open);
      event_bad_close <= count_ones(outcome_bad_close);
      event_reserved  <= count_ones(outcome_reserved);
      event_no_tile   <= count_ones(outcome_no_tile);
    end
  end

  assign bound_tiles     = table_valid;
  assign queue_occupancy = queue_status;

endmodule

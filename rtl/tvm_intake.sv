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

  logic [1:0][3:0]          skid_valid;
  logic [1:0][3:0][149:0]   skid_slot;
  logic                     skid_write_ptr;
  logic                     skid_read_ptr;
  logic [1:0]               skid_count;
  logic                     accept;
  logic                     lookup_go;
  logic [1:0]               skid_count_next;

  assign accept = quad_ready & (|quad_valid);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept && (skid_write_ptr == e[0])) begin
        skid_valid[e] <= quad_valid;
        for (int i = 0; i < 4; i++)
          skid_slot[e][i] <= quad_data[160*i +: 150];
      end
    end
  end

  always_comb begin
    skid_count_next = skid_count;
    if (accept && !lookup_go)
      skid_count_next = skid_count + 2'd1;
    else if (!accept && lookup_go)
      skid_count_next = skid_count - 2'd1;
  end

  // Ready is registered, so it promises room for the beat of the next
  // edge only, counting the beat taken on this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_count     <= 2'd0;
      quad_ready     <= 1'b0;
    end else begin
      skid_write_ptr <= skid_write_ptr ^ accept;
      skid_read_ptr  <= skid_read_ptr ^ lookup_go;
      skid_count     <= skid_count_next;
      quad_ready     <= ~skid_count_next[1];
    end
  end

  // ============================================================
  // Window lookup
  // ============================================================

  logic [3:0]                    head_valid;
  logic [3:0][149:0]             head_slot;
  logic [3:0][1:0]               slot_kind;
  logic [3:0][15:0]              slot_obj;
  logic [2:0]                    head_count;

  logic [NUM_TILES-1:0]          table_valid;
  logic [NUM_TILES-1:0][15:0]    table_obj;
  logic [NUM_TILES-1:0]          pointer_mask;
  logic [7:0]                    bias;

  logic [4:0]                    queue_count;

  assign head_valid = skid_valid[skid_read_ptr];
  assign head_slot  = skid_slot[skid_read_ptr];

  always_comb begin
    head_count = '0;
    for (int i = 0; i < 4; i++) begin
      slot_kind[i] = head_slot[i][1:0];
      slot_obj[i]  = head_slot[i][17:2];
      head_count   = head_count + {2'b00, head_valid[i]};
    end
  end

  // Lookup only when the queue holds room for every slot of the beat,
  // judged before this edge's issues, so the decision stays short.
  assign lookup_go = (skid_count != 2'd0) && ({1'b0, queue_count} + {3'b000, head_count} <= 6'd16);

  // Free tiles from the pointer upwards, then from tile 0
  logic [SEARCH_BITS-1:0]        search;
  logic [3:0]                    search_scan [SEARCH_BITS];
  logic [3:0]                    search_before [SEARCH_BITS];
  logic [3:0][NUM_TILES-1:0]     candidate;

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
  end

  // Slots in stream order, each seeing the commands before it
  logic [3:0][NUM_TILES-1:0]     table_hit;
  logic [3:0]                    slot_ok;
  logic [3:0][NUM_TILES-1:0]     slot_target;
  logic [3:0]                    slot_seen_open;
  logic [3:0]                    open_taken;

  always_comb begin
    logic [3:0]                  after_open;
    logic [3:0][NUM_TILES-1:0]   after_tile;
    logic [1:0]                  opens_before;
    logic [NUM_TILES-1:0]        seen_tile;
    logic [NUM_TILES-1:0]        offered;
    logic                        seen_open;

    for (int i = 0; i < 4; i++)
      for (int t = 0; t < NUM_TILES; t++)
        table_hit[i][t] = table_valid[t] & (table_obj[t] == slot_obj[i]);

    after_open   = '0;
    after_tile   = '0;
    opens_before = '0;
    for (int i = 0; i < 4; i++) begin
      seen_open = |table_hit[i];
      seen_tile = table_hit[i];
      for (int j = 0; j < i; j++) begin
        if (head_valid[j] && (slot_obj[j] == slot_obj[i])) begin
          seen_open = after_open[j];
          seen_tile = after_tile[j];
        end
      end

      offered = candidate[opens_before];

      case (slot_kind[i])
        KIND_QUAD:  slot_ok[i] = head_valid[i] & seen_open;
        KIND_OPEN:  slot_ok[i] = head_valid[i] & ~seen_open & (|offered);
        KIND_CLOSE: slot_ok[i] = head_valid[i] & seen_open;
        default:    slot_ok[i] = 1'b0;
      endcase

      open_taken[i]     = slot_ok[i] & (slot_kind[i] == KIND_OPEN);
      slot_seen_open[i] = seen_open;
      slot_target[i]    = (slot_kind[i] == KIND_OPEN) ? offered : seen_tile;

      after_open[i] = seen_open;
      after_tile[i] = seen_tile;
      if (open_taken[i]) begin
        after_open[i] = 1'b1;
        after_tile[i] = offered;
      end
      if (slot_ok[i] && (slot_kind[i] == KIND_CLOSE))
        after_open[i] = 1'b0;

      opens_before = opens_before + {1'b0, open_taken[i]};
    end
  end

  // Table update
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
      if (open_taken[i]) begin
        tile_opened = tile_opened | slot_target[i];
        last_opened = slot_target[i];
        for (int t = 0; t < NUM_TILES; t++)
          if (slot_target[i][t])
            opened_obj[t] = slot_obj[i];
      end
      if (slot_ok[i] && (slot_kind[i] == KIND_CLOSE))
        tile_closed = tile_closed | slot_target[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid  <= '0;
      pointer_mask <= '0;
    end else if (lookup_go) begin
      table_valid <= (table_valid | tile_opened) & ~tile_closed;
      if (|tile_opened)
        for (int t = 0; t < NUM_TILES; t++)
          pointer_mask[t] <= |(last_opened & ((NUM_TILES'(1) << t) - NUM_TILES'(1)));
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++)
      if (lookup_go && tile_opened[t])
        table_obj[t] <= opened_obj[t];
  end

  always_ff @(posedge clk) begin
    bias <= lod_bias;
  end

  // Entries formed from the surviving slots
  logic [3:0][3:0]               new_tile;
  logic [3:0][131:0]             new_data;
  logic [3:0]                    survive;
  logic [3:0][2:0]               survive_rank;
  logic [2:0]                    survive_count;

  always_comb begin
    survive_count = '0;
    for (int i = 0; i < 4; i++) begin
      survive[i]      = slot_ok[i] & lookup_go;
      survive_rank[i] = survive_count;
      survive_count   = survive_count + {2'b00, survive[i]};
      new_tile[i]     = tile_encode(slot_target[i]);

      case (slot_kind[i])
        KIND_QUAD: new_data[i] = head_slot[i][149:18];
        KIND_OPEN: new_data[i] = {84'd0, bias, head_slot[i][41:18], slot_obj[i]};
        default:   new_data[i] = '0;
      endcase
    end
  end

  // ============================================================
  // Issue queue
  // ============================================================

  logic [QUEUE_DEPTH-1:0][3:0]   queue_tile;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_kind;
  logic [QUEUE_DEPTH-1:0][131:0] queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_valid;
  logic [NUM_TILES-1:0]          drain_busy;
  logic                          done_valid_q;
  logic [3:0]                    done_tile_q;

  logic [QUEUE_DEPTH-1:0]        eligible;
  logic [QUEUE_DEPTH-1:0]        issue;
  logic [3:0]                    issue_scan [QUEUE_DEPTH];
  logic [3:0]                    issue_before [QUEUE_DEPTH];
  logic [3:0]                    issue_total;
  logic                          older_same;

  // Eligibility, oldest entry of its tile
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++)
      queue_valid[e] = (queue_count > e[4:0]);

    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      older_same = 1'b0;
      for (int f = 0; f < e; f++)
        older_same = older_same | (queue_valid[f] & (queue_tile[f] == queue_tile[e]));
      eligible[e] = queue_valid[e] & ~older_same
                  & ~((queue_kind[e] == KIND_CLOSE) & drain_busy[queue_tile[e]]);
    end

    for (int e = 0; e < QUEUE_DEPTH; e++)
      issue_scan[e] = {3'b000, eligible[e]};

    for (int span = 1; span < QUEUE_DEPTH; span = span * 2)
      for (int e = QUEUE_DEPTH - 1; e >= span; e--)
        issue_scan[e] = therm_add(issue_scan[e], issue_scan[e - span]);

    issue_before[0] = 4'b0000;
    for (int e = 1; e < QUEUE_DEPTH; e++)
      issue_before[e] = issue_scan[e-1];

    for (int e = 0; e < QUEUE_DEPTH; e++)
      issue[e] = eligible[e] & ~issue_before[e][3];

    issue_total = issue_scan[QUEUE_DEPTH-1];
  end

  // Dispatch slot n takes the n-th issued entry
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      issue_valid[n] = issue_total[n];
      issue_tile[n]  = '0;
      issue_kind[n]  = '0;
      issue_data[n]  = '0;
      for (int e = n; e < QUEUE_DEPTH; e++) begin
        if (issue[e] && therm_equals(issue_before[e], n)) begin
          issue_tile[n] = issue_tile[n] | queue_tile[e];
          issue_kind[n] = issue_kind[n] | queue_kind[e];
          issue_data[n] = issue_data[n] | queue_data[e];
        end
      end
    end
  end

  // Collapse and append
  logic [4:0]                    issue_count;
  logic [4:0]                    remain_count;
  logic [QUEUE_DEPTH-1:0]        position_load;
  logic [QUEUE_DEPTH-1:0][3:0]   position_tile;
  logic [QUEUE_DEPTH-1:0][1:0]   position_kind;
  logic [QUEUE_DEPTH-1:0][131:0] position_data;
  logic [QUEUE_DEPTH-1:0]        remain_at;
  logic                          take;

  always_comb begin
    issue_count  = 5'(issue_total[0]) + 5'(issue_total[1]) + 5'(issue_total[2]) + 5'(issue_total[3]);
    remain_count = queue_count - issue_count;

    for (int p = 0; p < QUEUE_DEPTH; p++)
      remain_at[p] = (remain_count == p[4:0]);

    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      position_load[p] = 1'b0;
      position_tile[p] = '0;
      position_kind[p] = '0;
      position_data[p] = '0;

      for (int s = 1; s <= 4; s++) begin
        if (p + s < QUEUE_DEPTH) begin
          take = queue_valid[p+s] & ~issue[p+s] & therm_equals(issue_before[p+s], s);
          if (take) begin
            position_load[p] = 1'b1;
            position_tile[p] = position_tile[p] | queue_tile[p+s];
            position_kind[p] = position_kind[p] | queue_kind[p+s];
            position_data[p] = position_data[p] | queue_data[p+s];
          end
        end
      end

      for (int i = 0; i < 4; i++) begin
        take = 1'b0;
        for (int r = 0; r < 4; r++)
          if (p >= r)
            take = take | (survive[i] & (survive_rank[i] == r[2:0]) & remain_at[p-r]);
        if (take) begin
          position_load[p] = 1'b1;
          position_tile[p] = position_tile[p] | new_tile[i];
          position_kind[p] = position_kind[p] | slot_kind[i];
          position_data[p] = position_data[p] | new_data[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      if (position_load[p]) begin
        queue_tile[p] <= position_tile[p];
        queue_kind[p] <= position_kind[p];
        queue_data[p] <= position_data[p];
      end
    end
  end

  // Drain-busy bits
  logic [NUM_TILES-1:0]          close_issued;
  logic [NUM_TILES-1:0]          done_clear;

  always_comb begin
    close_issued = '0;
    done_clear   = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++)
      for (int t = 0; t < NUM_TILES; t++)
        if (issue[e] && (queue_kind[e] == KIND_CLOSE) && (queue_tile[e] == t[3:0]))
          close_issued[t] = 1'b1;
    for (int t = 0; t < NUM_TILES; t++)
      done_clear[t] = done_valid_q & (done_tile_q == t[3:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count  <= '0;
      drain_busy   <= '0;
      done_valid_q <= 1'b0;
    end else begin
      queue_count  <= remain_count + {2'b00, survive_count};
      drain_busy   <= (drain_busy & ~done_clear) | close_issued;
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tile_q <= done_tile;
  end

  // ============================================================
  // Events and status
  // ============================================================

  logic [2:0] count_quad;
  logic [2:0] count_not_open;
  logic [2:0] count_dup_open;
  logic [2:0] count_bad_close;
  logic [2:0] count_reserved;
  logic [2:0] count_no_tile;
  logic       looked_up;

  always_comb begin
    count_quad      = '0;
    count_not_open  = '0;
    count_dup_open  = '0;
    count_bad_close = '0;
    count_reserved  = '0;
    count_no_tile   = '0;
    for (int i = 0; i < 4; i++) begin
      looked_up = lookup_go & head_valid[i];
      case (slot_kind[i])
        KIND_QUAD: begin
          count_quad     = count_quad + {2'b00, looked_up};
          count_not_open = count_not_open + {2'b00, looked_up & ~slot_seen_open[i]};
        end
        KIND_OPEN: begin
          count_dup_open = count_dup_open + {2'b00, looked_up & slot_seen_open[i]};
          count_no_tile  = count_no_tile + {2'b00, looked_up & ~slot_seen_open[i] & ~slot_ok[i]};
        end
        KIND_CLOSE: begin
          count_bad_close = count_bad_close + {2'b00, looked_up & ~slot_seen_open[i]};
        end
        default: begin
          count_reserved = count_reserved + {2'b00, looked_up};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_quad      <= '0;
      event_not_open  <= '0;
      event_dup_open  <= '0;
      event_bad_close <= '0;
      event_reserved  <= '0;
      event_no_tile   <= '0;
    end else begin
      event_quad      <= count_quad;
      event_not_open  <= count_not_open;
      event_dup_open  <= count_dup_open;
      event_bad_close <= count_bad_close;
      event_reserved  <= count_reserved;
      event_no_tile   <= count_no_tile;
    end
  end

  assign bound_tiles     = table_valid;
  assign queue_occupancy = queue_count;

endmodule

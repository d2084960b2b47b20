// ==============================================================
// tvm_bitmap.sv: double-buffered occupancy bitmap of a tile
// ==============================================================

module tvm_bitmap (
  input  logic         clk,
  input  logic         reset,
  input  logic         set_bank,
  input  logic [7:0]   set_valid,
  input  logic [39:0]  set_word,
  input  logic [127:0] set_mask,
  input  logic         drain_bank,
  input  logic         drain_load,
  input  logic         drain_read,
  output logic [4:0]   drain_word,
  output logic [15:0]  drain_mask,
  output logic         drain_last,
  output logic [5:0]   fill_words
);

  logic [1:0][31:0][15:0] bank_q;
  logic [1:0][31:0]       occupied;
  logic [31:0]            drain_select_q;

  // ------------------------------------------------------------
  // Word array
  // ------------------------------------------------------------

  for (genvar w = 0; w < 32; w++) begin : g_word
    logic [7:0]  hit;
    logic [15:0] merged;

    // Address compare
    for (genvar p = 0; p < 8; p++) begin : g_port
      assign hit[p] = set_valid[p] && set_word[5*p +: 5] == 5'(w);
    end

    // Same-cycle sets merge by OR
    always_comb begin
      merged = '0;
      for (int p = 0; p < 8; p++)
        merged = merged | (hit[p] ? set_mask[16*p +: 16] : 16'h0);
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic load;
      logic clear;

      assign load  = |hit && set_bank == 1'(b);
      assign clear = drain_read && drain_bank == 1'(b) && drain_select_q[w];

      // Reset is part of the enable, so the clock gate that synthesis
      // infers for the word stays open while reset is asserted.
      always_ff @(posedge clk)
        if (reset || load || clear) begin
          if (reset || clear)
            bank_q[b][w] <= '0;
          else
            bank_q[b][w] <= bank_q[b][w] | merged;
        end

      assign occupied[b][w] = |bank_q[b][w];
    end
  end

  // ------------------------------------------------------------
  // Lowest occupied word of the draining bank
  // ------------------------------------------------------------

  function automatic logic [2:0] lowest_set(input logic [6:0] bits);
    logic [2:0] half;
    lowest_set[2] = ~|bits[3:0];
    half          = lowest_set[2] ? bits[6:4] : bits[2:0];
    lowest_set[1] = ~|half[1:0];
    lowest_set[0] = lowest_set[1] ? ~half[2] : ~half[0];
  endfunction

  // The search runs one edge ahead of the grant on a copy of the
  // occupied bits, so a grant only decodes a registered word address.
  // The copy is loaded from the closing bank at the swap and loses
  // the word that each grant reads.
  logic [31:0]       drain_occupied_q;
  logic [31:0]       next_occupied;
  logic [3:0]        group_any;
  logic [1:0]        group;
  logic              next_found;
  logic [4:0]        next_word;
  logic [31:0]       next_select;
  logic [31:0][15:0] drain_words;

  always_comb begin
    if (drain_load)
      next_occupied = set_bank ? occupied[1] : occupied[0];
    else if (drain_read)
      next_occupied = drain_occupied_q & ~drain_select_q;
    else
      next_occupied = drain_occupied_q;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_any[g] = |next_occupied[8*g +: 8];
  end

  assign group[1]   = ~|group_any[1:0];
  assign group[0]   = group[1] ? ~group_any[2] : ~group_any[0];
  assign next_found = |group_any;

  // An empty bank reads word 0 with a zero mask, which is the level 0
  // record of an empty window.
  assign next_word = next_found ? {group, lowest_set(next_occupied[8*group +: 7])} : 5'd0;

  always_comb begin
    next_select = '0;
    next_select[next_word] = next_found;
  end

  // Last record when at most one word is occupied, found in parallel
  // with the search rather than from its result
  logic [31:0] pair_any;
  logic [31:0] pair_many;

  always_comb begin
    pair_any  = next_occupied;
    pair_many = '0;
    for (int level = 0; level < 5; level++)
      for (int i = 0; i < 32; i++)
        if (i % (2 << level) == 0) begin
          pair_many[i] = pair_many[i] | pair_many[i+(1<<level)] | (pair_any[i] & pair_any[i+(1<<level)]);
          pair_any[i]  = pair_any[i] | pair_any[i+(1<<level)];
        end
  end

  always_ff @(posedge clk)
    if (reset) begin
      drain_occupied_q <= '0;
      drain_select_q   <= '0;
      drain_word       <= '0;
      drain_last       <= 1'b1;
    end else begin
      drain_occupied_q <= next_occupied;
      drain_select_q   <= next_select;
      drain_word       <= next_word;
      drain_last       <= !pair_many[0];
    end

  assign drain_words = drain_bank ? bank_q[1] : bank_q[0];
  assign drain_mask  = drain_words[drain_word];

  // ------------------------------------------------------------
  // Occupied words of the filling bank
  // ------------------------------------------------------------

  logic [31:0]      fill_occupied;
  logic [15:0][1:0] count_pair;
  logic [7:0][2:0]  count_quad;
  logic [3:0][3:0]  count_octet;
  logic [1:0][4:0]  count_half;

  assign fill_occupied = set_bank ? occupied[1] : occupied[0];

  // Population count tree
  for (genvar i = 0; i < 16; i++) begin : g_pair
    assign count_pair[i] = 2'(fill_occupied[2*i]) + 2'(fill_occupied[2*i+1]);
  end

  for (genvar i = 0; i < 8; i++) begin : g_quad
    assign count_quad[i] = 3'(count_pair[2*i]) + 3'(count_pair[2*i+1]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_octet
    assign count_octet[i] = 4'(count_quad[2*i]) + 4'(count_quad[2*i+1]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign count_half[i] = 5'(count_octet[2*i]) + 5'(count_octet[2*i+1]);
  end

  assign fill_words = 6'(count_half[0]) + 6'(count_half[1]);

endmodule

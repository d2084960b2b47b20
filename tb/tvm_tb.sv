// ==============================================================
// tvm_tb.sv: self-checking testbench of the marker top
// ==============================================================

`timescale 1ns / 1ps

module tvm_tb;

  import tvm_tb_pkg::*;

  // ============================================================
  // Limits
  // ============================================================

  localparam int STIM_DEPTH     = 1 << 16;
  localparam int RECORD_DEPTH   = 1 << 17;
  localparam int STALL_LIMIT    = 20000;
  localparam int DRAIN_LIMIT    = 20000;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int ERROR_LIMIT    = 20;
  localparam int SETTLE_CYCLES  = 200;
  localparam int IDLE_CYCLES    = 2000;
  localparam int STRETCH_CYCLES = 48;
  localparam int CHAIN_LENGTH   = 10;
  localparam int SLOT_RUN       = 32;

  // ============================================================
  // Run options
  // ============================================================

  real         clk_period_ns  = 1.0;
  real         pclk_period_ns = 10.0;
  real         pclk_offset_ns = 1.13;
  real         timeout_us     = 0.0;
  int unsigned seed           = 1;
  int          iterations     = 6;
  int          case_every     = 1;
  int          rotations      = 1;
  string       test_name      = "workload";
  string       case_name      = "sustained";
  string       ready_mode     = "high";
  bit          options_ready  = 1'b0;

  // ============================================================
  // Ports
  // ============================================================

  logic                   clk;
  logic                   rst_n;
  logic [3:0]             quad_valid;
  logic [639:0]           quad_data;
  wire                    quad_ready;
  wire                    rec_valid;
  wire  [63:0]            rec_data;
  logic                   rec_ready;
  logic                   pclk;
  logic                   presetn;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  tvm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_ready  (quad_ready),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ============================================================
  // Random numbers
  // ============================================================

  // A private xorshift generator keeps every run repeatable from its seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_unit();
    return real'(random32()) / 4294967296.0;
  endfunction

  function automatic logic [639:0] random_slots();
    logic [639:0] slots;
    for (int i = 0; i < 20; i++)
      slots[32 * i +: 32] = random32();
    return slots;
  endfunction

  // ============================================================
  // Verdict
  // ============================================================

  int error_count  = 0;
  bit run_finished = 1'b0;

  // $finish lets the calling process run on, so nothing is printed after the verdict
  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("[%0.3f ns] longest APB access: %0d wait cycles", $realtime, longest_wait);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish(0);
  endtask

  task automatic fail(input string message);
    if (run_finished)
      return;
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic note(input string message);
    if (!run_finished)
      $display("[%0.3f ns] %s", $realtime, message);
  endtask

  initial begin : watchdog
    wait (options_ready);
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, timeout_us));
    finish_run();
  end

  // ============================================================
  // Clocks
  // ============================================================

  initial begin : core_clock
    clk = 1'b0;
    wait (options_ready);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts at an offset that is no multiple of the clk period
  initial begin : apb_clock
    pclk = 1'b0;
    wait (options_ready);
    #(pclk_offset_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  function automatic real core_reset_min_ns();
    real by_clk;
    real by_pclk;
    by_clk  = 48.0 * clk_period_ns;
    by_pclk = 4.0 * pclk_period_ns + 8.0 * clk_period_ns;
    return (by_clk > by_pclk) ? by_clk : by_pclk;
  endfunction

  function automatic real apb_reset_min_ns();
    return 4.0 * pclk_period_ns;
  endfunction

  // ============================================================
  // Case files
  // ============================================================

  logic [STIM_WIDTH-1:0] stim_mem   [STIM_DEPTH];
  logic [63:0]           record_mem [RECORD_DEPTH];
  logic [31:0]           count_mem  [COUNT_WORDS];
  int                    stim_lines;
  int                    record_total;
  int                    tile_first [NUM_TILES];
  int                    tile_end   [NUM_TILES];
  int                    tile_next  [NUM_TILES];
  string                 loaded_case = "";

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Data lines of a hex file, to catch a short count file
  function automatic int hex_lines(input string path);
    int    handle;
    int    lines;
    string text;
    lines  = 0;
    handle = $fopen(path, "r");
    while (handle != 0 && !$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() > 0 && text.substr(0, 0) != "/" && text.substr(0, 0) != "\n")
        lines++;
    end
    if (handle != 0)
      $fclose(handle);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string stim_path;
    string record_path;
    string count_path;
    int    tile;
    int    previous_tile;

    stim_path   = {"tests/cases/", name, ".stim.hex"};
    record_path = {"tests/cases/", name, ".rec.hex"};
    count_path  = {"tests/cases/", name, ".cnt.hex"};
    if (!file_exists(stim_path) || !file_exists(record_path) || !file_exists(count_path)) begin
      fail($sformatf("case %s lacks one of its files in tests/cases", name));
      finish_run();
      return;
    end

    // Stimulus
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = {16'hFFFE, {(STIM_WIDTH - 16){1'b0}}};
    $readmemh(stim_path, stim_mem);
    stim_lines = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim_mem[i][675:660] == OP_END) begin
        stim_lines = i;
        break;
      end
    end
    if (stim_lines < 0) begin
      fail($sformatf("%s has no end of stimulus", stim_path));
      finish_run();
    end

    // Expected records, grouped by tile
    for (int i = 0; i < RECORD_DEPTH; i++)
      record_mem[i] = 64'h0;
    $readmemh(record_path, record_mem);
    record_total = -1;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      if (record_mem[i] == RECORD_END) begin
        record_total = i;
        break;
      end
    end
    if (record_total < 0) begin
      fail($sformatf("%s has no end marker", record_path));
      finish_run();
    end
    for (int t = 0; t < NUM_TILES; t++) begin
      tile_first[t] = 0;
      tile_end[t]   = 0;
    end
    previous_tile = -1;
    for (int i = 0; i < record_total; i++) begin
      tile = int'(record_mem[i][63:60]);
      if (tile >= NUM_TILES) begin
        fail($sformatf("%s line %0d: tile %0d of %0d", record_path, i, tile, NUM_TILES));
        finish_run();
      end
      if (tile < previous_tile) begin
        fail($sformatf("%s line %0d: records are not grouped by tile", record_path, i));
        finish_run();
      end
      if (tile != previous_tile)
        tile_first[tile] = i;
      tile_end[tile] = i + 1;
      previous_tile  = tile;
    end

    // Expected registers
    if (hex_lines(count_path) != COUNT_WORDS) begin
      fail($sformatf("%s does not hold %0d words", count_path, COUNT_WORDS));
      finish_run();
    end
    $readmemh(count_path, count_mem);

    loaded_case = name;
    note($sformatf("case %s: %0d stimulus lines, %0d records", name, stim_lines, record_total));
  endtask

  // ============================================================
  // Record expectations
  // ============================================================

  bit     records_armed = 1'b0;
  int     tile_shift    = 0;
  longint records_taken = 0;
  longint last_record_cycle;
  longint cycle         = 0;

  task automatic arm_records();
    for (int t = 0; t < NUM_TILES; t++)
      tile_next[t] = tile_first[t];
    records_armed = 1'b1;
  endtask

  task automatic disarm_records();
    records_armed = 1'b0;
  endtask

  // Bench-made expectations, one list per tile in tile order
  task automatic clear_expected();
    loaded_case  = "";
    record_total = 0;
    for (int t = 0; t < NUM_TILES; t++) begin
      tile_first[t] = 0;
      tile_end[t]   = 0;
    end
  endtask

  task automatic add_expected(input logic [63:0] record);
    int tile;
    tile = int'(record[63:60]);
    if (tile_end[tile] == 0)
      tile_first[tile] = record_total;
    record_mem[record_total] = record;
    record_total++;
    tile_end[tile] = record_total;
  endtask

  function automatic int records_remaining();
    int remaining;
    remaining = 0;
    for (int t = 0; t < NUM_TILES; t++)
      remaining += tile_end[t] - tile_next[t];
    return remaining;
  endfunction

  // With the tiles rotated, the records of case tile t leave tile t + tile_shift
  task automatic take_record(input logic [63:0] record);
    int          tile;
    logic [63:0] expected;
    tile = (int'(record[63:60]) - tile_shift + NUM_TILES) % NUM_TILES;
    records_taken++;
    last_record_cycle = cycle;
    if (!records_armed)
      fail($sformatf("record with no case running: %s", record_text(record)));
    else if (tile_next[tile] >= tile_end[tile])
      fail($sformatf("record beyond the expected ones of its tile: %s", record_text(record)));
    else begin
      expected        = record_mem[tile_next[tile]];
      expected[63:60] = 4'((tile + tile_shift) % NUM_TILES);
      if (record !== expected)
        fail($sformatf("tile %0d record %0d: got %s, expected %s", int'(expected[63:60]),
                       tile_next[tile] - tile_first[tile], record_text(record), record_text(expected)));
      tile_next[tile]++;
    end
  endtask

  // ============================================================
  // Quad stream driver
  // ============================================================

  bit junk_enabled    = 1'b1;
  bit stimulus_go     = 1'b0;
  bit stimulus_done   = 1'b0;
  bit stimulus_abort  = 1'b0;
  int lod_bias_value  = 0;

  // Idle slots and slots offered while quad_ready is low carry noise
  task automatic drive_idle();
    quad_valid = 4'd0;
    quad_data  = junk_enabled ? random_slots() : '0;
  endtask

  task automatic idle_cycles(input int count);
    for (int i = 0; i < count && !stimulus_abort; i++) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  task automatic send_beat(input logic [3:0] valid, input logic [639:0] slots);
    logic [639:0] offered;
    bit           taken;
    int           waited;

    offered = slots;
    if (junk_enabled) begin
      for (int s = 0; s < 4; s++)
        if (!valid[s])
          offered[160 * s +: 160] = random_slots()[159:0];
    end

    // quad_ready comes from a register, so its value at the falling edge holds for the next rising edge
    taken  = 1'b0;
    waited = 0;
    while (!taken && !stimulus_abort) begin
      @(negedge clk);
      if (stimulus_abort)
        break;
      if (quad_ready === 1'b1 || !junk_enabled) begin
        quad_valid = valid;
        quad_data  = offered;
      end else begin
        quad_valid = random32()[3:0];
        quad_data  = random_slots();
      end
      @(posedge clk);
      if (rst_n === 1'b1)
        waited++;
      if (quad_ready === 1'b1 && quad_valid == valid && quad_data == offered)
        taken = 1'b1;
      else if (waited > STALL_LIMIT) begin
        fail($sformatf("beat not taken within %0d cycles", STALL_LIMIT));
        stimulus_abort = 1'b1;
      end
    end
  endtask

  task automatic write_bias(input logic [7:0] value);
    idle_cycles(64);
    if (stimulus_abort)
      return;
    // LOD_BIAS writes repeat safely, so one abandoned by presetn is sent again
    do
      apb_access(1'b1, REG_LOD_BIAS, {24'd0, value});
    while (last_aborted && !stimulus_abort);
    if (!stimulus_abort && last_error)
      fail("LOD_BIAS write of the stimulus ended with PSLVERR");
    lod_bias_value = int'(value);
    idle_cycles(64);
  endtask

  task automatic run_stimulus();
    logic [STIM_WIDTH-1:0] word;
    logic [15:0]           op;
    logic [15:0]           argument;

    for (int line = 0; line < stim_lines && !stimulus_abort; line++) begin
      word     = stim_mem[line];
      op       = word[675:660];
      argument = word[659:644];
      case (op)
        OP_BEAT: begin
          idle_cycles(int'(argument));
          if (word[643:640] == 4'd0)
            fail($sformatf("stimulus line %0d: beat without a valid slot", line));
          else
            send_beat(word[643:640], word[639:0]);
        end
        OP_BIAS:  write_bias(argument[7:0]);
        OP_PAUSE: idle_cycles(int'(argument));
        default: begin
          fail($sformatf("stimulus line %0d: unknown operation %04h", line, op));
          stimulus_abort = 1'b1;
        end
      endcase
    end
    @(negedge clk);
    drive_idle();
  endtask

  initial begin : stimulus_process
    forever begin
      wait (stimulus_go);
      run_stimulus();
      stimulus_go   = 1'b0;
      stimulus_done = 1'b1;
    end
  end

  task automatic start_stimulus();
    stimulus_abort = 1'b0;
    stimulus_done  = 1'b0;
    lod_bias_value = 0;
    stimulus_go    = 1'b1;
  endtask

  task automatic stop_stimulus();
    stimulus_abort = 1'b1;
    if (stimulus_go)
      wait (stimulus_done);
  endtask

  // ============================================================
  // Core monitor
  // ============================================================

  int     reset_low_edges    = 0;
  int     reset_high_edges   = 0;
  bit     core_reset_seen    = 1'b0;
  bit     core_reset_acted   = 1'b0;
  bit     hold_pending       = 1'b0;
  logic [63:0] hold_data;

  longint beats_taken        = 0;
  longint quads_taken        = 0;
  longint first_beat_cycle   = -1;
  longint first_steady_cycle = -1;
  longint last_steady_cycle  = -1;
  longint quads_before_steady;
  longint quads_through_steady;
  real    first_steady_ns;
  real    last_steady_ns;
  longint stall_cycle [8];
  longint stall_beat  [8];
  int     stall_count        = 0;
  int     stalls_before_steady;
  int     stalls_through_steady;
  longint beats_at_start     = 0;

  task automatic clear_stream_figures();
    first_beat_cycle   = -1;
    first_steady_cycle = -1;
    last_steady_cycle  = -1;
    stall_count        = 0;
    beats_at_start     = beats_taken;
  endtask

  always @(posedge clk) begin : core_monitor
    bit quiet_required;
    int beat_quads;
    bit steady;

    cycle = cycle + 1;

    // Reset window
    if (rst_n !== 1'b1) begin
      reset_low_edges  = reset_low_edges + 1;
      reset_high_edges = 0;
      core_reset_seen  = 1'b1;
    end else begin
      reset_high_edges = reset_high_edges + 1;
    end
    quiet_required = reset_low_edges >= 4 && (rst_n !== 1'b1 || reset_high_edges <= 2);

    // Outputs mean nothing until the first core reset has reached them
    if (reset_low_edges >= 4)
      core_reset_acted = 1'b1;
    if (quiet_required && (quad_ready !== 1'b0 || rec_valid !== 1'b0))
      fail($sformatf("quad_ready %b rec_valid %b in core reset", quad_ready, rec_valid));
    if (rst_n === 1'b1 && reset_high_edges > 2)
      reset_low_edges = 0;

    // Unknown outputs
    if (core_reset_seen && reset_low_edges == 0) begin
      if ($isunknown({quad_ready, rec_valid}))
        fail($sformatf("quad_ready %b rec_valid %b unknown after reset", quad_ready, rec_valid));
      else if (rec_valid && $isunknown(rec_data))
        fail("rec_data unknown while rec_valid is high");
    end

    // Record hold while rec_ready is low
    if (hold_pending && reset_low_edges == 0 && core_reset_acted) begin
      if (rec_valid !== 1'b1)
        fail($sformatf("rec_valid fell before record %016h was taken", hold_data));
      else if (rec_data !== hold_data)
        fail($sformatf("rec_data changed from %016h to %016h while rec_ready was low", hold_data, rec_data));
    end
    hold_pending = rec_valid === 1'b1 && rec_ready !== 1'b1;
    hold_data    = rec_data;

    // Record transfer
    if (rec_valid === 1'b1 && rec_ready === 1'b1 && core_reset_acted)
      take_record(rec_data);

    // Beats offered but refused
    if (quad_ready !== 1'b1 && quad_valid != 4'd0 && rst_n === 1'b1 && first_beat_cycle >= 0) begin
      if (stall_count < 8) begin
        stall_cycle[stall_count] = cycle;
        stall_beat[stall_count]  = beats_taken - beats_at_start;
      end
      stall_count++;
    end

    // Beat transfer
    if (quad_ready === 1'b1 && quad_valid != 4'd0) begin
      beat_quads = 0;
      steady     = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (quad_valid[s]) begin
          if (quad_data[160 * s +: 2] == KIND_QUAD)
            beat_quads++;
          else
            steady = 1'b0;
        end
      end
      beats_taken = beats_taken + 1;
      quads_taken = quads_taken + beat_quads;
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      if (steady) begin
        if (first_steady_cycle < 0) begin
          first_steady_cycle  = cycle;
          first_steady_ns     = $realtime;
          quads_before_steady  = quads_taken - beat_quads;
          stalls_before_steady = stall_count;
        end
        last_steady_cycle     = cycle;
        last_steady_ns        = $realtime;
        quads_through_steady  = quads_taken;
        stalls_through_steady = stall_count;
      end
    end
  end

  // ============================================================
  // Record ready
  // ============================================================

  bit ready_hold_high = 1'b0;
  bit ready_hold_low  = 1'b0;
  int pulse_gap       = 0;

  always @(negedge clk) begin : record_ready_driver
    if (ready_hold_high)
      rec_ready = 1'b1;
    else if (ready_hold_low)
      rec_ready = 1'b0;
    else begin
      case (ready_mode)
        "random": rec_ready = random32()[0];
        "pulse": begin
          if (pulse_gap == 0) begin
            rec_ready = 1'b1;
            pulse_gap = random_range(3, 9);
          end else begin
            rec_ready = 1'b0;
            pulse_gap = pulse_gap - 1;
          end
        end
        default: rec_ready = 1'b1;
      endcase
    end
  end

  // ============================================================
  // APB master
  // ============================================================

  bit          apb_busy = 1'b0;
  logic [31:0] last_read_data;
  bit          last_error;
  int          last_wait_cycles;
  bit          last_aborted;
  real         last_end_ns;
  int          longest_wait = 0;
  bit          apb_chain    = 1'b0;

  task automatic apb_idle_bus();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = junk_enabled ? random32()[0] : 1'b0;
    apb_paddr   = junk_enabled ? random32()[11:0] : 12'd0;
    apb_pwdata  = junk_enabled ? random32() : 32'd0;
  endtask

  // One transfer, driven on falling pclk edges; a fall of presetn abandons it as the bus master would
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;

    wait (!apb_busy);
    apb_busy         = 1'b1;
    last_read_data   = 32'd0;
    last_error       = 1'b0;
    last_wait_cycles = 0;
    last_aborted     = 1'b0;

    // Setup phase
    if (presetn === 1'b1)
      @(negedge pclk or negedge presetn);
    if (presetn === 1'b1) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = write ? data : (junk_enabled ? random32() : 32'd0);
      @(posedge pclk or negedge presetn);
    end
    if (presetn === 1'b1)
      @(negedge pclk or negedge presetn);

    // Access phase
    if (presetn === 1'b1) begin
      apb_penable = 1'b1;
      waited      = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        if (presetn !== 1'b1)
          break;
        if (apb_pready === 1'b1) begin
          last_read_data = apb_prdata;
          last_error     = apb_pslverr === 1'b1;
          if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
            fail($sformatf("APB %s of %s ended with unknown response", write ? "write" : "read",
                           register_name(address)));
          break;
        end
        if ($isunknown(apb_pready))
          fail("apb_pready unknown during an access");
        waited++;
        if (waited > APB_WAIT_LIMIT) begin
          fail($sformatf("APB %s of %s not done in %0d cycles", write ? "write" : "read", register_name(address),
                         APB_WAIT_LIMIT));
          break;
        end
      end
      last_wait_cycles = waited;
      if (waited > longest_wait)
        longest_wait = waited;
    end
    last_aborted = presetn !== 1'b1;
    last_end_ns  = $realtime;

    // Bus idle before the next rising edge, unless the next access follows without an idle cycle
    if (!apb_chain || presetn !== 1'b1) begin
      if (presetn === 1'b1)
        @(negedge pclk or negedge presetn);
      apb_idle_bus();
    end
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    apb_access(1'b1, address, data);
    if (last_aborted)
      fail($sformatf("APB write of %s abandoned", register_name(address)));
    else if (last_error != expect_error)
      fail($sformatf("APB write of %s: PSLVERR %0d, expected %0d", register_name(address), last_error,
                     expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0);
    if (last_aborted)
      fail($sformatf("APB read of %s abandoned", register_name(address)));
    else if (last_error)
      fail($sformatf("APB read of %s: unexpected PSLVERR", register_name(address)));
    data = last_read_data;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 1'b0);
    apb_access(1'b0, address, 32'd0);
    if (last_aborted)
      fail($sformatf("APB read of %s abandoned", register_name(address)));
    else if (last_error != expect_error)
      fail($sformatf("APB read of %s: PSLVERR %0d, expected %0d", register_name(address), last_error,
                     expect_error));
    else if (last_read_data !== expected)
      fail($sformatf("%s reads %08h, expected %08h", register_name(address), last_read_data, expected));
  endtask

  // Registers of the pclk domain answer in the first access cycle
  task automatic apb_expect_fast(input bit write, input logic [11:0] address, input logic [31:0] value);
    apb_access(write, address, value);
    if (last_aborted || last_error)
      fail($sformatf("APB %s of %s: aborted %0d PSLVERR %0d", write ? "write" : "read", register_name(address),
                     last_aborted, last_error));
    else if (last_wait_cycles != 0)
      fail($sformatf("APB %s of %s took %0d wait cycles, expected none", write ? "write" : "read",
                     register_name(address), last_wait_cycles));
    else if (!write && last_read_data !== value)
      fail($sformatf("%s reads %08h, expected %08h", register_name(address), last_read_data, value));
  endtask

  // Reads with no idle cycle between them, each setup phase on the falling edge after the previous access ends
  task automatic apb_expect_chain(input logic [11:0] addresses [CHAIN_LENGTH],
                                  input logic [31:0] expected [CHAIN_LENGTH]);
    for (int i = 0; i < CHAIN_LENGTH; i++) begin
      apb_chain = i < CHAIN_LENGTH - 1;
      apb_expect(addresses[i], expected[i]);
    end
    apb_chain = 1'b0;
  endtask

  // ============================================================
  // Case run
  // ============================================================

  task automatic settle(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic await_core_ready();
    int waited;
    waited = 0;
    while (quad_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fail("quad_ready still low 1000 cycles after core reset");
        break;
      end
    end

    // Let the pclk side see the core out of reset before any access
    repeat (4) @(posedge pclk);
  endtask

  task automatic drain_records();
    longint seen;
    int     quiet;
    seen  = records_taken;
    quiet = 0;
    while (records_remaining() > 0) begin
      @(posedge clk);
      quiet++;
      if (records_taken != seen) begin
        seen  = records_taken;
        quiet = 0;
      end else if (quiet > DRAIN_LIMIT) begin
        fail($sformatf("%0d records never left", records_remaining()));
        for (int t = 0; t < NUM_TILES; t++)
          if (tile_next[t] < tile_end[t])
            note($sformatf("tile %0d: %0d missing, next %s", t, tile_end[t] - tile_next[t],
                           record_text(record_mem[tile_next[t]])));
        break;
      end
    end
  endtask

  // Bound tiles of the case, moved up by tile_shift and wrapped at NUM_TILES
  function automatic logic [31:0] rotate_bound(input logic [31:0] status);
    logic [31:0] rotated;
    rotated = status & 32'hFFFF_0000;
    for (int t = 0; t < NUM_TILES; t++)
      rotated[(t + tile_shift) % NUM_TILES] = status[t];
    return rotated;
  endfunction

  task automatic check_counts();
    for (int i = 0; i < COUNT_WORDS - 1; i++)
      apb_expect(count_register(i), count_mem[i]);
    if ((count_mem[COUNT_WORDS - 1][15:0] & ~TILE_MASK) != 16'd0)
      fail($sformatf("case %s expects STATUS %08h, with tiles beyond NUM_TILES", loaded_case,
                     count_mem[COUNT_WORDS - 1]));
    apb_expect(REG_STATUS, rotate_bound(count_mem[COUNT_WORDS - 1]));
  endtask

  // Stimulus, every record, then the registers once the output is quiet
  task automatic finish_case();
    wait (stimulus_done);
    drain_records();
    settle(SETTLE_CYCLES);
    check_counts();
    if (first_beat_cycle >= 0)
      $display("FIGURE cycles %0d", last_record_cycle - first_beat_cycle + 1);
  endtask

  task automatic run_case(input string name);
    if (loaded_case != name)
      load_case(name);
    arm_records();
    clear_stream_figures();
    start_stimulus();
    finish_case();
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic core_reset(input real length_ns);
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * random_unit()));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Empty windows on tiles 0 to count - 1 from a pointer at 0, each giving one empty record. A second round over
  // every tile reaches the other bank of each.
  task automatic empty_windows(input int count, input int rounds);
    logic [159:0] opens  [4];
    logic [159:0] closes [4];
    logic [3:0]   valid;
    logic [15:0]  object;

    stimulus_abort = 1'b0;
    tile_shift     = 0;
    clear_expected();
    for (int t = 0; t < count; t++)
      for (int round = 0; round < rounds; round++)
        add_expected(empty_record(t, 16'hFF00 + 16'(32 * round + t), 8'(t), 8'(round)));
    arm_records();

    for (int round = 0; round < rounds; round++) begin
      for (int first = 0; first < count; first += 4) begin
        valid = 4'd0;
        for (int s = 0; s < 4; s++) begin
          object    = 16'hFF00 + 16'(32 * round + first + s);
          opens[s]  = open_slot(object, 8'(first + s), 8'(round), 4'd7, 4'd7);
          closes[s] = close_slot(object);
          valid[s]  = first + s < count;
        end
        send_four(opens[0], opens[1], opens[2], opens[3], valid);
        send_four(closes[0], closes[1], closes[2], closes[3], valid);
      end
    end
    idle_cycles(1);
    drain_records();
    settle(64);
    apb_write(REG_COUNTER_CLEAR, 32'h1);
    apb_expect(REG_RECORD_COUNT, 32'd0);
    apb_expect(REG_STATUS, 32'd0);
  endtask

  // Dummy windows so that the next case starts with the round-robin pointer at the given tile. Allocation only
  // depends on free tiles relative to the pointer, so the case moves to other tiles whole.
  task automatic shift_tiles(input int shift);
    core_reset(core_reset_min_ns());
    await_core_ready();
    empty_windows(shift, 1);
    tile_shift = shift;
  endtask

  function automatic int common_divisor(input int a, input int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return a;
  endfunction

  // The first pass keeps the tiles of the case, the others rotate them by different amounts.
  // The step is coprime with NUM_TILES, so NUM_TILES passes put each case tile on every tile.
  task automatic run_rotations(input string name);
    int step;
    run_case(name);
    do
      step = random_range(1, NUM_TILES - 1);
    while (common_divisor(step, NUM_TILES) != 1);
    for (int pass = 1; pass < rotations; pass++) begin
      note($sformatf("case %s rotated by %0d tiles", name, (pass * step) % NUM_TILES));
      shift_tiles((pass * step) % NUM_TILES);
      run_case(name);
    end
  endtask

  // ============================================================
  // Throughput figures
  // ============================================================

  task automatic report_rate(input string figure, input bit power_window);
    real rate;
    if (first_steady_cycle < 0) begin
      fail("no beat of quads alone, so no steady window");
      return;
    end
    rate = real'(quads_through_steady - quads_before_steady) / real'(last_steady_cycle - first_steady_cycle + 1);

    note($sformatf("%0d quads in %0d cycles, quad_ready low in %0d cycles with a beat offered",
                   quads_through_steady - quads_before_steady, last_steady_cycle - first_steady_cycle + 1,
                   stall_count));
    for (int i = 0; i < stall_count && i < 8; i++)
      note($sformatf("refused beat at cycle %0d of the stream, after %0d beats", stall_cycle[i] - first_beat_cycle,
                     stall_beat[i]));

    // Truncated, so that a rate just under 4 never prints as 4.000
    rate = $floor(rate * 1000.0) / 1000.0;
    $display("FIGURE %s %0.3f", figure, rate);
    if (power_window) begin
      $display("FIGURE sustained_start_ns %0.3f", first_steady_ns);
      $display("FIGURE sustained_end_ns %0.3f", last_steady_ns);
    end
  endtask

  // ============================================================
  // Test: sustained workload and random order
  // ============================================================

  task automatic test_workload(input string figure, input bit idle_tail);
    junk_enabled = 1'b0;
    apb_idle_bus();
    run_case(case_name);
    report_rate(figure, idle_tail);
    if (!idle_tail)
      return;

    // The sustained case holds at most four quads of one window in every 16, so no beat may wait
    if (stalls_through_steady != stalls_before_steady)
      fail($sformatf("quad_ready low in %0d cycles of the steady window with a beat offered",
                     stalls_through_steady - stalls_before_steady));

    // No window is open from here, and both clocks keep running
    if (count_mem[COUNT_WORDS - 1][15:0] != 16'd0)
      fail($sformatf("case %s leaves windows bound before the idle tail", case_name));
    settle(100);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    settle(IDLE_CYCLES);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // ============================================================
  // Test: drain with rec_ready in pulses
  // ============================================================

  task automatic test_drain();
    int remaining;
    int transfers;
    int stretches;

    load_case(case_name);
    arm_records();
    clear_stream_figures();
    start_stimulus();
    wait (stimulus_done);

    // Held-high stretches, each after pulses have filled the output queue
    stretches = 0;
    while (records_remaining() > 0) begin
      settle(400);
      remaining = records_remaining();
      if (remaining == 0)
        break;
      ready_hold_high = 1'b1;
      transfers       = 0;
      @(negedge clk);
      for (int i = 0; i < STRETCH_CYCLES; i++) begin
        @(posedge clk);
        if (rec_valid === 1'b1 && rec_ready === 1'b1)
          transfers++;
        else if (remaining >= 2 * STRETCH_CYCLES)
          fail($sformatf("no record in cycle %0d of a held-high stretch with %0d records pending", i, remaining));
      end
      ready_hold_high = 1'b0;
      stretches++;
      note($sformatf("stretch %0d: %0d records in %0d cycles, %0d were pending", stretches, transfers,
                     STRETCH_CYCLES, remaining));
    end
    if (stretches == 0)
      fail("the case ended before a held-high stretch");
    finish_case();
  endtask

  // ============================================================
  // Test: registers
  // ============================================================

  localparam logic [15:0] FIRST_OBJECT  = 16'h0101;
  localparam logic [15:0] CLOSED_OBJECT = 16'h0200;
  localparam logic [15:0] STRAY_OBJECT  = 16'h0300;

  function automatic logic [7:0] window_x(input int tile);
    return 8'(tile + 1);
  endfunction

  function automatic logic [7:0] window_y(input int tile);
    return 8'(2 * tile + 1);
  endfunction

  task automatic send_four(input logic [159:0] slot0, input logic [159:0] slot1, input logic [159:0] slot2,
                           input logic [159:0] slot3, input logic [3:0] valid = 4'hF);
    send_beat(valid, {slot3, slot2, slot1, slot0});
  endtask

  // Slots in beats of four, the last beat short when the count is no multiple of four
  task automatic send_slots(input logic [159:0] run [SLOT_RUN], input int count);
    logic [639:0] slots;
    logic [3:0]   valid;
    for (int first = 0; first < count; first += 4) begin
      valid = 4'd0;
      slots = '0;
      for (int s = 0; s < 4 && first + s < count; s++) begin
        valid[s]              = 1'b1;
        slots[160 * s +: 160] = run[first + s];
      end
      send_beat(valid, slots);
    end
  endtask

  task automatic expect_counters(input logic [31:0] quads, input logic [31:0] records, input logic [31:0] not_open,
                                 input logic [31:0] dup_open, input logic [31:0] bad_close,
                                 input logic [31:0] reserved, input logic [31:0] no_tile,
                                 input logic [31:0] blocks);
    apb_expect(REG_QUAD_COUNT,     quads);
    apb_expect(REG_RECORD_COUNT,   records);
    apb_expect(REG_DROP_NOT_OPEN,  not_open);
    apb_expect(REG_DROP_DUP_OPEN,  dup_open);
    apb_expect(REG_DROP_BAD_CLOSE, bad_close);
    apb_expect(REG_DROP_RESERVED,  reserved);
    apb_expect(REG_DROP_NO_TILE,   no_tile);
    apb_expect(REG_DROP_BLOCKS,    blocks);
  endtask

  task automatic test_registers();
    logic [31:0]  bias_patterns  [6] = '{32'h7F, 32'h80, 32'hA5, 32'h5A, 32'hFFFF_FFFF, 32'h0000_0100};
    logic [11:0]  unmapped       [9] = '{12'h008, 12'h00C, 12'h01C, 12'h044, 12'h048, 12'h0FC, 12'h410, 12'h810,
                                         12'hFFC};
    logic [11:0]  read_only      [9] = '{REG_STATUS, REG_QUAD_COUNT, REG_RECORD_COUNT, REG_DROP_NOT_OPEN,
                                         REG_DROP_DUP_OPEN, REG_DROP_BAD_CLOSE, REG_DROP_RESERVED,
                                         REG_DROP_NO_TILE, REG_DROP_BLOCKS};
    logic [31:0]  saved_values   [9];
    logic [159:0] opens          [NUM_TILES + 1];
    logic [159:0] run            [SLOT_RUN];
    logic [11:0]  chain_address  [CHAIN_LENGTH];
    logic [31:0]  chain_value    [CHAIN_LENGTH];

    // Reset values
    apb_expect_fast(1'b0, REG_ID, ID_VALUE);
    apb_expect_fast(1'b0, REG_CONFIG, CONFIG_VALUE);
    apb_expect(REG_LOD_BIAS, 32'd0);
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_FLAGS, 32'd0);
    expect_counters(0, 0, 0, 0, 0, 0, 0, 0);

    // Address bits 1:0 are ignored
    apb_expect_fast(1'b0, 12'h001, ID_VALUE);
    apb_expect_fast(1'b0, 12'h007, CONFIG_VALUE);

    // ID and CONFIG ignore writes
    apb_expect_fast(1'b1, REG_ID, 32'hFFFF_FFFF);
    apb_expect_fast(1'b1, REG_CONFIG, 32'hFFFF_FFFF);
    apb_expect_fast(1'b0, REG_ID, ID_VALUE);
    apb_expect_fast(1'b0, REG_CONFIG, CONFIG_VALUE);

    // LOD bias read and write
    foreach (bias_patterns[i]) begin
      apb_write(REG_LOD_BIAS, bias_patterns[i]);
      apb_expect(REG_LOD_BIAS, {24'd0, bias_patterns[i][7:0]});
    end
    apb_write(12'h013, 32'h33);
    apb_expect(12'h012, 32'h33);
    apb_write(REG_LOD_BIAS, 32'd0);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], 32'd0, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(REG_LOD_BIAS, 32'd0);
    apb_expect_fast(1'b0, REG_ID, ID_VALUE);

    // Traffic for every counter
    for (int t = 0; t <= NUM_TILES; t++)
      opens[t] = open_slot(FIRST_OBJECT + 16'(t), window_x(t), window_y(t), 4'd7, 4'd7);
    send_four(opens[0], flat_quad_slot(FIRST_OBJECT, 4'b0101, 16'd0, 16'd0), reserved_slot(16'h0),
              flat_quad_slot(STRAY_OBJECT, 4'hF, 16'h8000, 16'h8000));
    for (int t = 0; t < NUM_TILES; t++)
      run[t] = opens[t + 1];
    send_slots(run, NUM_TILES);
    send_four(opens[4], close_slot(CLOSED_OBJECT), flat_quad_slot(STRAY_OBJECT, 4'h1, 16'h0, 16'h0),
              reserved_slot(16'hFFFF));
    send_four(reserved_slot(16'h1), reserved_slot(16'h2), reserved_slot(16'h3), reserved_slot(16'h4), 4'b0010);
    idle_cycles(1);
    settle(64);

    // Every tile bound, one open turned away
    apb_expect(REG_STATUS, {16'd0, TILE_MASK});
    apb_expect(REG_FLAGS, 32'd1);
    expect_counters(3, 0, 2, 1, 1, 3, 1, 2);

    // Close every window; each gives one empty record
    clear_expected();
    for (int t = 0; t < NUM_TILES; t++)
      add_expected(empty_record(t, FIRST_OBJECT + 16'(t), window_x(t), window_y(t)));
    arm_records();
    for (int t = 0; t < NUM_TILES; t++)
      run[t] = close_slot(FIRST_OBJECT + 16'(t));
    send_slots(run, NUM_TILES);
    idle_cycles(1);
    drain_records();
    settle(64);
    apb_expect(REG_STATUS, 32'd0);
    expect_counters(3, NUM_TILES, 2, 1, 1, 3, 1, 2);

    // Read-only registers ignore writes
    foreach (read_only[i]) begin
      apb_read(read_only[i], saved_values[i]);
      apb_write(read_only[i], 32'hFFFF_FFFF);
      apb_expect(read_only[i], saved_values[i]);
    end

    // Aliases above the map reach nothing
    apb_write(12'h440, 32'h1, 1'b1);
    apb_write(12'h818, 32'h1, 1'b1);
    apb_expect(REG_FLAGS, 32'd1);
    expect_counters(3, NUM_TILES, 2, 1, 1, 3, 1, 2);

    // COUNTER_CLEAR reads as zero and clears nothing
    apb_expect(REG_COUNTER_CLEAR, 32'd0);
    expect_counters(3, NUM_TILES, 2, 1, 1, 3, 1, 2);

    // Back-to-back reads of the core registers
    chain_address = '{REG_QUAD_COUNT, REG_COUNTER_CLEAR, REG_RECORD_COUNT, REG_FLAGS, REG_DROP_RESERVED,
                      REG_LOD_BIAS, REG_STATUS, REG_DROP_BLOCKS, REG_ID, REG_DROP_NO_TILE};
    chain_value   = '{32'd3, 32'd0, 32'(NUM_TILES), 32'd1, 32'd3, 32'd0, 32'd0, 32'd2, ID_VALUE, 32'd1};
    apb_expect_chain(chain_address, chain_value);

    // COUNTER_CLEAR acts on bit 0 alone and leaves FLAGS
    apb_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
    expect_counters(3, NUM_TILES, 2, 1, 1, 3, 1, 2);
    apb_write(REG_COUNTER_CLEAR, 32'h1);
    expect_counters(0, 0, 0, 0, 0, 0, 0, 0);
    apb_expect(REG_FLAGS, 32'd1);

    // FLAGS is cleared by a one in bit 0 only
    apb_write(REG_FLAGS, 32'hFFFF_FFFE);
    apb_expect(REG_FLAGS, 32'd1);
    apb_write(REG_FLAGS, 32'h1);
    apb_expect(REG_FLAGS, 32'd0);

    // Counting resumes from zero
    send_four(flat_quad_slot(STRAY_OBJECT, 4'hF, 16'd0, 16'd0), close_slot(STRAY_OBJECT), '0, '0, 4'b0011);
    idle_cycles(1);
    settle(64);
    expect_counters(1, 0, 1, 0, 1, 0, 0, 0);
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_LOD_BIAS, 32'd0);
  endtask

  // ============================================================
  // Test: resets
  // ============================================================

  bit background_enable = 1'b0;
  bit background_done   = 1'b1;
  bit background_harmful;
  bit background_core_reset;

  // Random accesses while resets come and go
  task automatic background_traffic();
    int          choice;
    logic [11:0] address;
    bit          write;
    logic [31:0] data;

    background_done = 1'b0;
    while (background_enable) begin
      choice = random_range(0, 7);
      write  = 1'b0;
      data   = 32'd0;
      case (choice)
        0:       address = REG_ID;
        1:       address = REG_CONFIG;
        2:       address = REG_STATUS;
        3:       address = REG_QUAD_COUNT;
        4:       address = REG_LOD_BIAS;
        5:       address = 12'h00C;
        6: begin
          address = REG_COUNTER_CLEAR;
          write   = 1'b1;
          data    = background_harmful ? 32'h1 : 32'h0;
        end
        default: begin
          address = background_harmful ? REG_LOD_BIAS : REG_FLAGS;
          write   = 1'b1;
          data    = background_harmful ? random32() : 32'h0;
        end
      endcase
      apb_access(write, address, data);
      if (!last_aborted) begin
        if (address == REG_ID || address == REG_CONFIG) begin
          if (last_error || last_read_data !== (address == REG_ID ? ID_VALUE : CONFIG_VALUE))
            fail($sformatf("%s read %08h PSLVERR %0d around a reset", register_name(address), last_read_data,
                           last_error));
        end else if (address == 12'h00C) begin
          if (!last_error)
            fail("unmapped read without PSLVERR around a reset");
        end else if (last_error && !background_core_reset) begin
          fail($sformatf("PSLVERR from %s with the core out of reset", register_name(address)));
        end
      end
      repeat (random_range(1, 3)) @(posedge pclk);
    end
    background_done = 1'b1;
  endtask

  // A closed window on every tile that cannot drain while rec_ready is held low, and a second one filling. Each
  // sets a block in every word of its bank.
  task automatic fill_banks();
    logic [159:0] run [SLOT_RUN];
    logic [15:0]  object;
    int           count;
    int           column;

    stimulus_abort = 1'b0;
    disarm_records();
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < NUM_TILES; t++)
        run[t] = open_slot(16'hF000 + 16'(32 * round + t), 8'd0, 8'd0, 4'd7, 4'd7);
      send_slots(run, NUM_TILES);

      for (int t = 0; t < NUM_TILES; t++) begin
        object = 16'hF000 + 16'(32 * round + t);
        count  = 0;
        for (int level = 0; level <= 4; level++) begin
          for (int row = 0; row < (16 >> level); row++) begin
            column     = (row + t) % (16 >> level);
            run[count] = level_quad_slot(object, 16'((8 * column + 1) * (512 << level)),
                                         16'((8 * row + 1) * (512 << level)), level);
            count++;
          end
        end
        send_slots(run, count);
      end

      if (round == 0) begin
        for (int t = 0; t < NUM_TILES; t++)
          run[t] = close_slot(16'hF000 + 16'(t));
        send_slots(run, NUM_TILES);
      end
    end
    idle_cycles(1);
    settle(64);
  endtask

  // An access in the first pclk cycle after presetn rises
  task automatic first_access_after_apb_reset();
    @(posedge pclk);
    apb_expect_fast(1'b0, REG_ID, ID_VALUE);
  endtask

  // An access right after rst_n rises may still see the core in reset
  task automatic first_access_after_core_reset();
    @(posedge pclk);
    apb_access(1'b0, REG_LOD_BIAS, 32'd0);
    if (last_aborted)
      fail("LOD_BIAS read after core reset abandoned");
    else if (last_error && last_wait_cycles != 0)
      fail($sformatf("LOD_BIAS read in core reset took %0d wait cycles", last_wait_cycles));
    else if (!last_error && last_read_data !== 32'd0)
      fail($sformatf("LOD_BIAS reads %08h after core reset", last_read_data));
  endtask

  // Records and beats of the aborted case are dropped once rec_valid must be low
  task automatic abandon_case();
    stop_stimulus();
    repeat (4) @(posedge clk);
    disarm_records();
  endtask

  task automatic restart_case();
    arm_records();
    clear_stream_figures();
    start_stimulus();
  endtask

  task automatic check_in_core_reset();
    apb_expect_fast(1'b0, REG_ID, ID_VALUE);
    apb_access(1'b0, REG_QUAD_COUNT, 32'd0);
    if (last_aborted || !last_error || last_wait_cycles != 0)
      fail($sformatf("QUAD_COUNT read in core reset: PSLVERR %0d after %0d wait cycles", last_error,
                     last_wait_cycles));
    apb_access(1'b1, REG_LOD_BIAS, 32'h55);
    if (last_aborted || !last_error || last_wait_cycles != 0)
      fail($sformatf("LOD_BIAS write in core reset: PSLVERR %0d after %0d wait cycles", last_error,
                     last_wait_cycles));
    apb_expect_fast(1'b0, REG_CONFIG, CONFIG_VALUE);
  endtask

  task automatic test_resets();
    real         fall_ns;
    logic [31:0] bias_before;
    logic [31:0] bias_after;
    int          mode;
    real         core_offset_ns;
    real         apb_offset_ns;
    real         first_fall_ns;
    string       mode_text;

    load_case(case_name);

    // Clean run first
    run_case(case_name);

    // Core reset alone in mid-traffic, long enough to probe the APB inside it
    core_reset(core_reset_min_ns());
    await_core_ready();
    restart_case();
    settle(random_range(5, 40));
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * random_unit()));
    rst_n   = 1'b0;
    fall_ns = $realtime;
    abandon_case();
    wait_until(fall_ns + 50.0);
    check_in_core_reset();
    wait_until(fall_ns + 200.0 * clk_period_ns);
    rst_n = 1'b1;
    restart_case();
    first_access_after_core_reset();
    finish_case();
    note("core reset in mid-traffic done");

    // Core reset with both banks of every tile holding sets, and every bank empty after it
    core_reset(core_reset_min_ns());
    await_core_ready();
    ready_hold_low = 1'b1;
    fill_banks();
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * random_unit()));
    rst_n = 1'b0;
    #(core_reset_min_ns());
    rst_n          = 1'b1;
    ready_hold_low = 1'b0;
    await_core_ready();
    empty_windows(NUM_TILES, 2);
    load_case(case_name);
    note("core reset over full banks done");

    // APB reset alone in mid-traffic, with an access in flight
    core_reset(core_reset_min_ns());
    await_core_ready();
    restart_case();
    settle(random_range(5, 40));
    background_harmful    = 1'b0;
    background_core_reset = 1'b0;
    background_enable     = 1'b1;
    fork
      background_traffic();
    join_none
    #(random_range(15, 60) * 1.0 + random_unit() * pclk_period_ns);
    background_enable = 1'b0;
    presetn = 1'b0;
    #(apb_reset_min_ns());
    presetn = 1'b1;
    first_access_after_apb_reset();
    wait (background_done);
    wait (stimulus_done);
    settle(64);

    // A write cut by presetn is done whole or not at all
    apb_read(REG_LOD_BIAS, bias_before);
    fork
      apb_access(1'b1, REG_LOD_BIAS, bias_before ^ 32'h0000_00A5);
    join_none
    #(random_unit() * 4.0 * pclk_period_ns);
    presetn = 1'b0;
    #(apb_reset_min_ns());
    presetn = 1'b1;
    wait (!apb_busy);
    first_access_after_apb_reset();
    apb_read(REG_LOD_BIAS, bias_after);
    if (bias_after !== bias_before && bias_after !== (bias_before ^ 32'h0000_00A5))
      fail($sformatf("LOD_BIAS %08h after an abandoned write of %08h over %08h", bias_after,
                     bias_before ^ 32'h0000_00A5, bias_before));
    finish_case();
    note("APB reset in mid-traffic done");

    // Minimum-length resets from random states
    for (int iteration = 0; iteration < iterations; iteration++) begin
      mode = random_range(0, 2);
      core_reset(core_reset_min_ns());
      await_core_ready();
      restart_case();
      settle(random_range(5, 120));

      // Random APB traffic in flight, and the resets at random offsets
      background_harmful    = mode != 1;
      background_core_reset = mode != 1;
      background_enable     = 1'b1;
      fork
        background_traffic();
      join_none
      #(random_unit() * 3.0 * pclk_period_ns);
      core_offset_ns = (mode == 2) ? random_unit() * 30.0 : 0.0;
      apb_offset_ns  = (mode == 2) ? random_unit() * 30.0 : 0.0;
      first_fall_ns  = $realtime;
      if (mode == 0)
        mode_text = "rst_n alone";
      else if (mode == 1)
        mode_text = "presetn alone";
      else
        mode_text = "both resets";
      note($sformatf("iteration %0d: %s", iteration, mode_text));
      fork
        if (mode != 1) begin
          #(core_offset_ns);
          rst_n = 1'b0;
          abandon_case();
          wait_until(first_fall_ns + core_offset_ns + core_reset_min_ns());
          background_enable = 1'b0;
          rst_n = 1'b1;
          restart_case();
        end
        if (mode != 0) begin
          #(apb_offset_ns);
          presetn = 1'b0;
          #(apb_reset_min_ns());
          if (mode == 1)
            background_enable = 1'b0;
          presetn = 1'b1;
        end
      join
      background_enable = 1'b0;
      if (mode == 0)
        first_access_after_core_reset();
      else
        first_access_after_apb_reset();
      wait (background_done);
      finish_case();
    end
  endtask

  // ============================================================
  // Test: core reset across an APB crossing
  // ============================================================

  task automatic test_reset_crossing();
    logic [31:0] bias;
    logic [31:0] written;
    real         fall_ns;
    int          runs;
    int          outcome_error;
    int          outcome_okay;

    load_case(case_name);
    run_case(case_name);
    runs          = 0;
    outcome_error = 0;
    outcome_okay  = 0;

    for (int direction = 0; direction < 2; direction++) begin
      for (int offset = -9; offset <= 40; offset++) begin
        bias    = 32'(random_range(1, 255));
        written = {24'd0, bias[7:0] ^ 8'hFF};
        apb_write(REG_LOD_BIAS, bias);

        // The setup edge of the access comes one pclk period after this edge
        @(posedge pclk);
        fork
          apb_access(direction == 0, REG_LOD_BIAS, written);
        join_none
        #(pclk_period_ns + (real'(offset) + 0.1 + 0.8 * random_unit()) * clk_period_ns);
        rst_n   = 1'b0;
        fall_ns = $realtime;
        #(core_reset_min_ns());
        rst_n = 1'b1;
        wait (!apb_busy);

        // Outcome of the access
        if (last_aborted)
          fail("access abandoned with presetn high");
        else if (last_end_ns < fall_ns && last_error)
          fail($sformatf("access done before the core reset ended with PSLVERR (offset %0d)", offset));
        else if (last_end_ns > fall_ns + 5.0 * pclk_period_ns && !last_error)
          fail($sformatf("access ended without PSLVERR %0.1f ns after the core reset fell (offset %0d)",
                         last_end_ns - fall_ns, offset));
        else if (direction == 1 && !last_error && last_read_data !== bias)
          fail($sformatf("read across a core reset returned %08h, expected %08h (offset %0d)", last_read_data,
                         bias, offset));
        if (last_error)
          outcome_error++;
        else
          outcome_okay++;

        // Nothing is replayed after the reset
        await_core_ready();
        settle(64);
        apb_expect(REG_LOD_BIAS, 32'd0);
        runs++;
        if (runs % case_every == 0) begin
          restart_case();
          finish_case();
        end
      end
    end
    note($sformatf("%0d crossings cut: %0d ended with PSLVERR, %0d without", runs, outcome_error, outcome_okay));
  endtask

  // ============================================================
  // Main sequence
  // ============================================================

  initial begin : main
    int    offset_step;
    string rotation_text;

    // Options
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("case_every=%d", case_every));
    if ($value$plusargs("rotations=%s", rotation_text))
      rotations = (rotation_text == "tiles") ? NUM_TILES : rotation_text.atoi();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ready=%s", ready_mode));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    offset_step  = int'(seed % 11);
    pclk_offset_ns = 1.13 + 0.71 * real'(offset_step);
    void'($value$plusargs("pclk_offset_ns=%f", pclk_offset_ns));
    if (case_every < 1)
      case_every = 1;
    if (timeout_us <= 0.0)
      timeout_us = (test_name == "reset_crossing") ? 400.0 : 60.0;
    note($sformatf("test %s case %s ready %s seed %0d clk %0.3f ns pclk %0.3f ns offset %0.3f ns", test_name,
                   case_name, ready_mode, seed, clk_period_ns, pclk_period_ns, pclk_offset_ns));

    // Power-up. Until its first core reset the design holds whatever
    // power-up left (the synchronizer asserts the core reset two clk
    // edges after the pin), and its assertions do not hold, so they
    // are switched on at the release of rst_n.
    $assertoff(0, dut);
    rst_n        = 1'b0;
    presetn      = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    junk_enabled = test_name != "workload" && test_name != "random_order";
    drive_idle();
    apb_idle_bus();
    rec_ready     = 1'b0;
    options_ready = 1'b1;
    #(core_reset_min_ns() + 20.0 * random_unit());
    presetn = 1'b1;
    #(20.0 * random_unit());
    rst_n = 1'b1;
    $asserton(0, dut);
    await_core_ready();

    case (test_name)
      "workload":       test_workload("quads_per_cycle", 1'b1);
      "random_order":   test_workload("random_quads_per_cycle", 1'b0);
      "mixed",
      "commands",
      "lod":            run_rotations(case_name);
      "drain":          test_drain();
      "registers":      test_registers();
      "resets":         test_resets();
      "reset_crossing": test_reset_crossing();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule

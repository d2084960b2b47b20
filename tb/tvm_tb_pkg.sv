// ==============================================================
// tvm_tb_pkg.sv: register map and formats for the top bench
// ==============================================================

package tvm_tb_pkg;

  // ============================================================
  // Sizes
  // ============================================================

  localparam int NUM_TILES    = 12;
  localparam int SCAN_CHAINS  = NUM_TILES * 12 + 40;
  localparam int ISSUE_DEPTH  = 16;
  localparam int OUTPUT_DEPTH = 16;

  localparam logic [15:0] TILE_MASK = 16'((32'd1 << NUM_TILES) - 1);

  // ============================================================
  // Register map
  // ============================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONFIG         = 12'h004;
  localparam logic [11:0] REG_LOD_BIAS       = 12'h010;
  localparam logic [11:0] REG_STATUS         = 12'h014;
  localparam logic [11:0] REG_FLAGS          = 12'h018;
  localparam logic [11:0] REG_QUAD_COUNT     = 12'h020;
  localparam logic [11:0] REG_RECORD_COUNT   = 12'h024;
  localparam logic [11:0] REG_DROP_NOT_OPEN  = 12'h028;
  localparam logic [11:0] REG_DROP_DUP_OPEN  = 12'h02C;
  localparam logic [11:0] REG_DROP_BAD_CLOSE = 12'h030;
  localparam logic [11:0] REG_DROP_RESERVED  = 12'h034;
  localparam logic [11:0] REG_DROP_NO_TILE   = 12'h038;
  localparam logic [11:0] REG_DROP_BLOCKS    = 12'h03C;
  localparam logic [11:0] REG_COUNTER_CLEAR  = 12'h040;

  localparam logic [31:0] ID_VALUE     = 32'h54564D01;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(OUTPUT_DEPTH), 8'(ISSUE_DEPTH), 3'd0, 5'(NUM_TILES)};

  // Registers in the order of the expected-count file, STATUS last
  localparam int COUNT_WORDS = 10;

  function automatic logic [11:0] count_register(input int index);
    case (index)
      0:       return REG_QUAD_COUNT;
      1:       return REG_RECORD_COUNT;
      2:       return REG_DROP_NOT_OPEN;
      3:       return REG_DROP_DUP_OPEN;
      4:       return REG_DROP_BAD_CLOSE;
      5:       return REG_DROP_RESERVED;
      6:       return REG_DROP_NO_TILE;
      7:       return REG_DROP_BLOCKS;
      8:       return REG_FLAGS;
      default: return REG_STATUS;
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID:             return "ID";
      REG_CONFIG:         return "CONFIG";
      REG_LOD_BIAS:       return "LOD_BIAS";
      REG_STATUS:         return "STATUS";
      REG_FLAGS:          return "FLAGS";
      REG_QUAD_COUNT:     return "QUAD_COUNT";
      REG_RECORD_COUNT:   return "RECORD_COUNT";
      REG_DROP_NOT_OPEN:  return "DROP_NOT_OPEN";
      REG_DROP_DUP_OPEN:  return "DROP_DUP_OPEN";
      REG_DROP_BAD_CLOSE: return "DROP_BAD_CLOSE";
      REG_DROP_RESERVED:  return "DROP_RESERVED";
      REG_DROP_NO_TILE:   return "DROP_NO_TILE";
      REG_DROP_BLOCKS:    return "DROP_BLOCKS";
      REG_COUNTER_CLEAR:  return "COUNTER_CLEAR";
      default:            return $sformatf("0x%03h", address);
    endcase
  endfunction

  // ============================================================
  // Stimulus file
  // ============================================================

  localparam int STIM_WIDTH = 676;

  localparam logic [15:0] OP_BEAT  = 16'h0000;
  localparam logic [15:0] OP_BIAS  = 16'h0001;
  localparam logic [15:0] OP_PAUSE = 16'h0002;
  localparam logic [15:0] OP_END   = 16'hFFFF;

  localparam logic [63:0] RECORD_END = 64'hFFFF_FFFF_FFFF_FFFF;

  // ============================================================
  // Slots
  // ============================================================

  localparam logic [1:0] KIND_QUAD     = 2'd0;
  localparam logic [1:0] KIND_OPEN     = 2'd1;
  localparam logic [1:0] KIND_CLOSE    = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  function automatic logic [159:0] open_slot(input logic [15:0] object, input logic [7:0] origin_x,
                                             input logic [7:0] origin_y, input logic [3:0] log2_width,
                                             input logic [3:0] log2_height);
    logic [159:0] slot;
    slot         = '0;
    slot[1:0]    = KIND_OPEN;
    slot[17:2]   = object;
    slot[25:18]  = origin_x;
    slot[33:26]  = origin_y;
    slot[37:34]  = log2_width;
    slot[41:38]  = log2_height;
    return slot;
  endfunction

  function automatic logic [159:0] close_slot(input logic [15:0] object);
    logic [159:0] slot;
    slot       = '0;
    slot[1:0]  = KIND_CLOSE;
    slot[17:2] = object;
    return slot;
  endfunction

  // Every pixel at one UV, so the level is always 0
  function automatic logic [159:0] flat_quad_slot(input logic [15:0] object, input logic [3:0] coverage,
                                                  input logic [15:0] u, input logic [15:0] v);
    logic [159:0] slot;
    slot         = '0;
    slot[1:0]    = KIND_QUAD;
    slot[17:2]   = object;
    slot[21:18]  = coverage;
    for (int pixel = 0; pixel < 4; pixel++) begin
      slot[22 + 32 * pixel +: 16] = u;
      slot[38 + 32 * pixel +: 16] = v;
    end
    return slot;
  endfunction

  // Pixels 2^level texels apart on a 128-texel texture, so the level is the given one at a bias of 0
  function automatic logic [159:0] level_quad_slot(input logic [15:0] object, input logic [15:0] u,
                                                   input logic [15:0] v, input int level);
    logic [159:0] slot;
    logic [15:0]  step;
    slot        = '0;
    slot[1:0]   = KIND_QUAD;
    slot[17:2]  = object;
    slot[21:18] = 4'hF;
    step        = 16'(512 << level);
    for (int pixel = 0; pixel < 4; pixel++) begin
      slot[22 + 32 * pixel +: 16] = u + (pixel[0] ? step : 16'd0);
      slot[38 + 32 * pixel +: 16] = v + (pixel[1] ? step : 16'd0);
    end
    return slot;
  endfunction

  function automatic logic [159:0] reserved_slot(input logic [15:0] object);
    logic [159:0] slot;
    slot       = '0;
    slot[1:0]  = KIND_RESERVED;
    slot[17:2] = object;
    return slot;
  endfunction

  // ============================================================
  // Work records
  // ============================================================

  function automatic logic [63:0] make_record(input int tile, input logic last, input logic [15:0] mask,
                                              input logic [11:0] column, input logic [11:0] row,
                                              input logic [2:0] level, input logic [15:0] object);
    return {4'(tile), last, mask, column, row, level, object};
  endfunction

  // The single record of a window that set no block
  function automatic logic [63:0] empty_record(input int tile, input logic [15:0] object,
                                               input logic [7:0] origin_x, input logic [7:0] origin_y);
    return make_record(tile, 1'b1, 16'd0, 12'(origin_x) * 12'd16, 12'(origin_y) * 12'd16, 3'd0, object);
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (tile %0d obj %04h level %0d row %0d col %0d mask %04h last %0d)",
                     record, record[63:60], record[15:0], record[18:16], record[30:19], record[42:31],
                     record[58:43], record[59]);
  endfunction

endpackage

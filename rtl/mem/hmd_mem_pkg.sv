// SDRAM map and tile geometry of the stored layers.
package hmd_mem_pkg;

  // TILE ADDRESS INSIDE ONE PART
  localparam int TILE_ADDR_W = 19;     // bank (2), row (12), tile column (5)

  typedef struct packed {
    logic [1:0]  bank;
    logic [11:0] row;
    logic [4:0]  column;
  } tile_addr_t;

  // SDRAM MAP
  function automatic int row_base(input int layer);
    case (layer)
      0:       return 0;
      1:       return 600;
      default: return 1200;
    endcase
  endfunction

  function automatic int buffer_rows(input int layer);
    return (layer == 2) ? 97 : 193;
  endfunction

  function automatic logic tile_part(input logic [7:0] i, input logic [7:0] j);
    return i[0] ^ i[2] ^ j[0];
  endfunction

  function automatic tile_addr_t tile_addr(input int layer, input logic [1:0] buffer,
                                           input logic [7:0] i, input logic [7:0] j);
    tile_addr_t a;
    a.bank   = i[3:2];
    a.row    = 12'(row_base(layer)) + (buffer[0] ? 12'(buffer_rows(layer)) : 12'd0) +
               (buffer[1] ? 12'(2 * buffer_rows(layer)) : 12'd0) + 12'(j);
    a.column = (layer == 0) ? {i[7:4], i[1]} : {1'b0, i[6:4], i[1]};
    return a;
  endfunction

  // SCENE TILES
  localparam int SCENE_TILE_ROWS = 193;
  localparam int SCENE_TILE_COLS = 256;

  // TILE GEOMETRY PER STORED LAYER
  function automatic int texel_bits(input int layer);
    case (layer)
      0:       return 16;
      1:       return 8;
      default: return 4;
    endcase
  endfunction

  function automatic int tile_height(input int layer);
    return (layer == 2) ? 8 : 4;
  endfunction

  function automatic int tile_columns(input int layer);
    return (layer == 0) ? 256 : 128;
  endfunction

  // Staging holds two tile rows of 64-bit words, so one word is one tile row of the scene or
  // sensor and two of the symbology.
  function automatic int slot_bits(input int layer);
    return (layer == 2) ? 4 : 3;
  endfunction

  function automatic int word_shift(input int layer);
    return $clog2(64 / texel_bits(layer));
  endfunction

  function automatic int staging_addr_bits(input int layer);
    return slot_bits(layer) + 10 - word_shift(layer);
  endfunction

  function automatic int line_msg_bits(input int layer);
    return 13 + slot_bits(layer);
  endfunction

endpackage

// Sizes and constants shared by the engine top and its blocks.
package spmv_pkg;

  localparam int LANES = 3;                         // equals the spmv_slice default
  localparam int SLICES = 8;
  localparam int COLUMNS = SLICES / 2;

  localparam logic [31:0] END_ID = 32'hFFFF_FFFF;
  localparam logic [31:0] ENGINE_ID = 32'h5350_4D56;

  localparam int FRONTIER_CREDITS = 16;
  localparam int TILE_CREDITS = 4;
  localparam int NEXT_CREDITS = 8;

  typedef struct packed {
    logic        last;                            // END beat of a level
    logic [31:0] parent;
    logic [8:0]  row;
    logic [2:0]  slice;
  } next_beat_t;

endpackage

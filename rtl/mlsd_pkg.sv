// Sizing constants shared by the top level and the tiles.
package mlsd_pkg;

  // OVERLAP
  localparam int OVERLAP = 6;              // context symbols on each side of a tile's four
  localparam int WINDOW  = 4 + 2 * OVERLAP;

  // TILE PIPELINE
  localparam int TILE_LATENCY = 0;         // win_valid to det_valid, set with the tile RTL

endpackage

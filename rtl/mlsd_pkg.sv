// Sizing constants shared by the top level and the tiles.
package mlsd_pkg;

  // OVERLAP
  localparam int OVERLAP = 6;              // context symbols on each side of a tile's four, 4 to 8
  localparam int WINDOW  = 4 + 2 * OVERLAP;

  // TILE PIPELINE
  localparam int TILE_LATENCY = OVERLAP + 9;  // win_valid to det_valid: input, branch, OVERLAP + 4 steps, 3 soft output

endpackage

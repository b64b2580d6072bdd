// Hardened detector tile: four-state sliding-window trellis with soft output.
module mlsd_tile
  import mlsd_pkg::*;
(
  input  logic                dsp_clk,
  input  logic                dsp_rst_n,
  input  logic                win_valid,
  input  logic                win_bank,
  input  logic [6*WINDOW-1:0] win_sample,
  input  logic [7:0]          win_dfe,
  input  logic                cfg_write,
  input  logic                cfg_bank,
  input  logic [111:0]        cfg_level,
  output logic                det_valid,
  output logic [43:0]         det_result,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,     // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out
);

  logic [1:0][111:0] bank_levels;
  logic              core_valid;
  logic [3:0][35:0]  core_alpha;
  logic [3:0][35:0]  core_beta;
  logic [7:0]        core_dfe;

  // LEVEL BANKS
  mlsd_tile_levels u_levels (
    .clk         (dsp_clk),
    .rst_n       (dsp_rst_n),
    .scan_en     (scan_en),
    .cfg_write   (cfg_write),
    .cfg_bank    (cfg_bank),
    .cfg_level   (cfg_level),
    .bank_levels (bank_levels)
  );

  // TRELLIS
  mlsd_tile_trellis u_trellis (
    .clk         (dsp_clk),
    .rst_n       (dsp_rst_n),
    .scan_en     (scan_en),
    .win_valid   (win_valid),
    .win_bank    (win_bank),
    .win_sample  (win_sample),
    .win_dfe     (win_dfe),
    .bank_levels (bank_levels),
    .core_valid  (core_valid),
    .core_alpha  (core_alpha),
    .core_beta   (core_beta),
    .core_dfe    (core_dfe)
  );

  // SOFT OUTPUT
  mlsd_tile_soft u_soft (
    .clk        (dsp_clk),
    .rst_n      (dsp_rst_n),
    .scan_en    (scan_en),
    .core_valid (core_valid),
    .core_alpha (core_alpha),
    .core_beta  (core_beta),
    .core_dfe   (core_dfe),
    .det_valid  (det_valid),
    .det_result (det_result)
  );

  // SCAN
  assign scan_out = '0;

endmodule

// Input registers, beat acceptance, beat numbering and configuration loads.
module mlsd_input
  import mlsd_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         dsp_srst_n,
  input  logic         scan_en,

  // equalizer and codeword phase
  input  logic         eq_valid,
  input  logic [191:0] eq_sample,
  input  logic [63:0]  eq_dfe,
  input  logic         cw_lock,
  input  logic [6:0]   cw_beat,
  input  logic [4:0]   cw_offset,

  // configuration
  input  logic         cfg_load,
  input  logic [111:0] cfg_levels,
  input  logic         cfg_enable,
  input  logic         cfg_log_arm,
  input  logic [3:0]   cfg_burst_len,
  input  logic [1:0]   cfg_shift,
  input  logic [4:0]   cfg_erase_max,
  output logic         cfg_load_ready,

  // status
  output logic         st_loaded,
  output logic [31:0]  st_cfg_beat,
  output logic [31:0]  st_beat_count,

  // accepted beat
  output logic         beat_valid,
  output logic [191:0] beat_sample,
  output logic [63:0]  beat_dfe,
  output logic [31:0]  beat_number,
  output logic [6:0]   beat_mod85,
  output logic         beat_cw_lock,
  output logic [6:0]   beat_cw_beat,
  output logic [4:0]   beat_cw_offset,
  output logic         beat_bank,
  output logic         beat_log_arm,
  output logic [3:0]   beat_burst_len,
  output logic [1:0]   beat_shift,
  output logic [4:0]   beat_erase_max,

  // tile level write
  output logic         tile_cfg_write,
  output logic         tile_cfg_bank,
  output logic [111:0] tile_cfg_level
);

  // INPUT REGISTERS

  logic         input_valid;
  logic         input_clk;
  logic [191:0] input_sample;
  logic [63:0]  input_dfe;
  logic         input_cw_lock;
  logic [6:0]   input_cw_beat;
  logic [4:0]   input_cw_offset;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) input_valid <= 1'b0;
    else             input_valid <= eq_valid;
  end

  clock_gate u_input_gate (
    .clk         (dsp_clk),
    .enable      (eq_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_sample    <= eq_sample;
    input_dfe       <= eq_dfe;
    input_cw_lock   <= cw_lock;
    input_cw_beat   <= cw_beat;
    input_cw_offset <= cw_offset;
  end

  // LOADED CONFIGURATION

  logic       loaded;
  logic       enable;
  logic [3:0] burst_len;
  logic [1:0] shift;
  logic [4:0] erase_max;
  logic       bank;
  logic       tag_pending;         // loaded, no beat accepted under it yet
  logic       arm_pending;
  logic [4:0] flight;              // cycles until the beats before the tagged one have left the tiles
  logic [31:0] cfg_beat;
  logic       config_clk;

  logic       current_loaded;
  logic       current_enable;
  logic       current_bank;
  logic       current_tag;
  logic       current_arm;
  logic       accept;

  // A load takes effect for the beat at this stage in the same cycle. While a
  // tag is still pending no beat reads its bank, so a second load rewrites that
  // bank instead of toggling into the bank that older beats still use.
  assign current_loaded = loaded | cfg_load;
  assign current_enable = cfg_load ? cfg_enable : enable;
  assign current_bank   = bank ^ (cfg_load & ~tag_pending);
  assign current_tag    = tag_pending | cfg_load;
  assign current_arm    = arm_pending | (cfg_load & cfg_log_arm);

  assign accept = input_valid & current_loaded & current_enable;

  clock_gate u_config_gate (
    .clk         (dsp_clk),
    .enable      (cfg_load | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!dsp_srst_n) begin
      loaded    <= 1'b0;
      enable    <= 1'b0;
      burst_len <= 4'd0;
      shift     <= 2'd0;
      erase_max <= 5'd0;
      bank      <= 1'b0;
    end else begin
      loaded    <= 1'b1;
      enable    <= cfg_enable;
      burst_len <= cfg_burst_len;
      shift     <= cfg_shift;
      erase_max <= cfg_erase_max;
      bank      <= current_bank;
    end
  end

  // TAG AND LOAD HANDSHAKE
  // A load toggles the bank back to the one that the beats before the
  // previous load's tagged beat read in the tiles, so it waits until the
  // last of them has left the tiles. That beat is launched into the tiles
  // in the cycle after the tagged beat is accepted, and the tiles take a
  // fixed number of cycles, so the wait is counted from that acceptance and
  // never depends on later beats. FLIGHT is the number of cycles from the
  // acceptance to the realigner's register that takes the tagged beat when
  // the next beat follows at once: the launch register and the next beat's
  // acceptance (2), the column register and the tile (TILE_LATENCY + 1),
  // the spine capture and the marking stage (2), and the realigner's input
  // register (1). The beat before the tagged one reaches that register a
  // cycle earlier.
  localparam int FLIGHT = TILE_LATENCY + 6;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      tag_pending <= 1'b0;
      arm_pending <= 1'b0;
      flight      <= 5'd0;
    end else begin
      tag_pending <= current_tag & ~accept;
      arm_pending <= current_arm & ~accept;
      if (accept && current_tag) begin
        flight <= 5'(FLIGHT);
      end else if (flight != 5'd0) begin
        flight <= flight - 5'd1;
      end
    end
  end

  assign cfg_load_ready = flight == 5'd0;

  // BEAT COUNTERS

  logic [31:0] beat_count;
  logic [6:0]  beat_count_mod85;
  logic        count_clk;

  clock_gate u_count_gate (
    .clk         (dsp_clk),
    .enable      (accept | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!dsp_srst_n) begin
      beat_count       <= 32'd0;
      beat_count_mod85 <= 7'd0;
    end else begin
      beat_count       <= beat_count + 32'd1;
      beat_count_mod85 <= (beat_count_mod85 == 7'd84) ? 7'd0 : beat_count_mod85 + 7'd1;
    end
  end

  // number of the tagged beat
  always_ff @(posedge config_clk) begin
    if (!dsp_srst_n) cfg_beat <= 32'd0;
    else             cfg_beat <= beat_count;
  end

  // STATUS

  assign st_loaded     = loaded;
  assign st_cfg_beat   = cfg_beat;
  assign st_beat_count = beat_count;

  // ACCEPTED BEAT

  assign beat_valid     = accept;
  assign beat_sample    = input_sample;
  assign beat_dfe       = input_dfe;
  assign beat_number    = beat_count;
  assign beat_mod85     = beat_count_mod85;
  assign beat_cw_lock   = input_cw_lock;
  assign beat_cw_beat   = input_cw_beat;
  assign beat_cw_offset = input_cw_offset;
  assign beat_bank      = current_bank;
  assign beat_log_arm   = current_arm;
  assign beat_burst_len = cfg_load ? cfg_burst_len : burst_len;
  assign beat_shift     = cfg_load ? cfg_shift : shift;
  assign beat_erase_max = cfg_load ? cfg_erase_max : erase_max;

  // TILE LEVEL WRITE

  logic         level_write;
  logic         level_bank;
  logic [111:0] level_value;
  logic         spine_write;
  logic         spine_bank;
  logic [111:0] spine_level;
  logic         spine_clk;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      level_write <= 1'b0;
      spine_write <= 1'b0;
    end else begin
      level_write <= cfg_load;
      spine_write <= level_write;
    end
  end

  always_ff @(posedge config_clk) begin
    level_bank  <= current_bank;
    level_value <= cfg_levels;
  end

  // Second copy placed along the spine, because the level bus fans out to all
  // eight tiles across the whole die width.
  clock_gate u_spine_gate (
    .clk         (dsp_clk),
    .enable      (level_write | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_bank  <= level_bank;
    spine_level <= level_value;
  end

  assign tile_cfg_write = spine_write;
  assign tile_cfg_bank  = spine_bank;
  assign tile_cfg_level = spine_level;

endmodule

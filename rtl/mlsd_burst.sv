// Spine capture of tile results, burst marking, Gray mapping and log entries.
module mlsd_burst (
  input  logic         dsp_clk,
  input  logic         dsp_srst_n,
  input  logic         scan_en,

  // tile results
  input  logic [7:0]   det_valid,
  input  logic [351:0] det_result,

  // sideband
  input  logic         side_valid,
  input  logic [31:0]  side_number,
  input  logic [6:0]   side_mod85,
  input  logic         side_cw_lock,
  input  logic [6:0]   side_cw_beat,
  input  logic [4:0]   side_cw_offset,
  input  logic         side_log_arm,
  input  logic [3:0]   side_burst_len,
  input  logic [1:0]   side_shift,
  input  logic [4:0]   side_erase_max,

  // marked beat
  output logic         mk_valid,
  output logic [63:0]  mk_bits,
  output logic [255:0] mk_rel,
  output logic [6:0]   mk_beat,
  output logic         mk_cw_lock,
  output logic [6:0]   mk_cw_beat,
  output logic [4:0]   mk_cw_offset,
  output logic [4:0]   mk_erase_max,

  // burst log
  output logic         log_valid,
  output logic [31:0]  log_beat,
  output logic [31:0]  log_mask,
  output logic         log_arm
);

  // SPINE CAPTURE

  logic         captured_valid;
  logic [351:0] captured_result;
  logic [31:0]  captured_number;
  logic [6:0]   captured_mod85;
  logic         captured_cw_lock;
  logic [6:0]   captured_cw_beat;
  logic [4:0]   captured_cw_offset;
  logic         captured_log_arm;
  logic [3:0]   captured_burst_len;
  logic [1:0]   captured_shift;
  logic [4:0]   captured_erase_max;
  logic         side_clk;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) captured_valid <= 1'b0;
    else             captured_valid <= side_valid;
  end

  // one gate per tile, next to its column
  for (genvar t = 0; t < 8; t++) begin : g_capture
    logic        result_clk;
    logic [43:0] result;

    clock_gate u_result_gate (
      .clk         (dsp_clk),
      .enable      (det_valid[t] | ~dsp_srst_n),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= det_result[44*t +: 44];
    end

    assign captured_result[44*t +: 44] = result;
  end

  clock_gate u_side_gate (
    .clk         (dsp_clk),
    .enable      (side_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    captured_number    <= side_number;
    captured_mod85     <= side_mod85;
    captured_cw_lock   <= side_cw_lock;
    captured_cw_beat   <= side_cw_beat;
    captured_cw_offset <= side_cw_offset;
    captured_log_arm   <= side_log_arm;
    captured_burst_len <= side_burst_len;
    captured_shift     <= side_shift;
    captured_erase_max <= side_erase_max;
  end

  // BURST MARKING

  logic [31:0]  flags;
  logic [14:0]  kept_flags;               // flags of symbols 17 to 31 of the previous beat
  logic [45:0]  history;
  logic [14:0]  reach;                    // bit i: a flag 15 - i symbols back counts
  logic [31:0]  marked;
  logic [63:0]  bits;
  logic [255:0] rel;
  logic         mark_clk;

  for (genvar s = 0; s < 32; s++) begin : g_flag
    assign flags[s] = captured_result[11*s + 10];
  end

  assign history = {flags[30:0], kept_flags};

  for (genvar i = 0; i < 15; i++) begin : g_reach
    assign reach[i] = (captured_burst_len >= 4'(15 - i));
  end

  for (genvar s = 0; s < 32; s++) begin : g_symbol
    logic [1:0] level;
    logic [3:0] left_rel;
    logic [3:0] right_rel;

    assign level     = captured_result[11*s +: 2];
    assign left_rel  = captured_result[11*s + 2 +: 4];
    assign right_rel = captured_result[11*s + 6 +: 4];

    // history[s + i] is the flag of symbol s - 15 + i
    assign marked[s] = |(history[s +: 15] & reach);

    // Gray mapping
    assign bits[2*s]     = level[1];
    assign bits[2*s + 1] = level[1] ^ level[0];

    assign rel[8*s +: 4]     = marked[s] ? left_rel >> captured_shift : left_rel;
    assign rel[8*s + 4 +: 4] = marked[s] ? right_rel >> captured_shift : right_rel;
  end

  // mark stage clock
  clock_gate u_mark_gate (
    .clk         (dsp_clk),
    .enable      (captured_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  // kept flags
  always_ff @(posedge mark_clk) begin
    if (!dsp_srst_n) kept_flags <= 15'd0;
    else             kept_flags <= flags[31:17];
  end

  // MARKED BEAT AND LOG ENTRY

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      mk_valid  <= 1'b0;
      log_valid <= 1'b0;
      log_arm   <= 1'b0;
    end else begin
      mk_valid  <= captured_valid;
      log_valid <= captured_valid & (|flags);
      log_arm   <= captured_valid & captured_log_arm;
    end
  end

  always_ff @(posedge mark_clk) begin
    mk_bits      <= bits;
    mk_rel       <= rel;
    mk_beat      <= captured_mod85;
    mk_cw_lock   <= captured_cw_lock;
    mk_cw_beat   <= captured_cw_beat;
    mk_cw_offset <= captured_cw_offset;
    mk_erase_max <= captured_erase_max;
    log_beat     <= captured_number;
    log_mask     <= flags;
  end

endmodule

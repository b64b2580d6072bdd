// Erasure threshold of a codeword from its histogram and erasure limit.
module mlsd_threshold (
  input  logic         dsp_clk,
  input  logic         dsp_srst_n,
  input  logic         scan_en,

  input  logic         hist_done,
  input  logic [159:0] hist_bins,
  input  logic [4:0]   hist_erase_max,

  output logic         thr_valid,
  output logic [4:0]   thr_t,
  output logic [4:0]   thr_erased      // RS symbols below T, at most E
);

  // The limit is at most 31, so every count is kept saturated at 32.
  function automatic logic [5:0] saturate(input logic [6:0] value);
    return (value > 7'd32) ? 6'd32 : value[5:0];
  endfunction

  function automatic logic [15:0][5:0] prefix_step(input logic [15:0][5:0] values, input int distance);
    logic [15:0][5:0] result;
    for (int v = 0; v < 16; v++) begin
      if (v >= distance) begin
        result[v] = saturate(7'(values[v]) + 7'(values[v - distance]));
      end else begin
        result[v] = values[v];
      end
    end
    return result;
  endfunction

  // PREFIX COUNTS
  // A parallel prefix of saturating adds, two levels in each stage. After the
  // fourth level, entry v counts the RS symbols whose minimum is v or less.

  logic [15:0][5:0] clipped;
  logic [15:0][5:0] level_one;
  logic [15:0][5:0] level_two;

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      clipped[v] = (hist_bins[10*v +: 10] > 10'd32) ? 6'd32 : hist_bins[10*v +: 6];
    end
    level_one = prefix_step(clipped, 1);
    level_two = prefix_step(level_one, 2);
  end

  logic             clk_prefix;
  logic             prefix_valid;
  logic [15:0][5:0] level_two_q;
  logic [4:0]       erase_max_q;

  clock_gate u_gate_prefix (
    .clk         (dsp_clk),
    .enable      (hist_done | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_prefix)
  );

  always_ff @(posedge clk_prefix) begin
    level_two_q <= level_two;
    erase_max_q <= hist_erase_max;
  end

  always_ff @(posedge dsp_clk) begin
    prefix_valid <= dsp_srst_n & hist_done;
  end

  // THRESHOLD
  // The counts only grow with v, so T is the number of entries within the limit,
  // and the symbols below T are counted by the last entry within it. That entry is
  // at most the limit, which the saturation at 32 never reaches.

  logic [15:0][5:0] level_three;
  logic [15:0][5:0] level_four;
  logic [16:0]      fits;
  logic [4:0]       threshold;
  logic [4:0]       erased;
  logic             clk_threshold;

  always_comb begin
    level_three = prefix_step(level_two_q, 4);
    level_four  = prefix_step(level_three, 8);
    threshold   = 5'd0;
    for (int v = 0; v < 16; v++) begin
      fits[v] = level_four[v] <= {1'b0, erase_max_q};
      threshold = threshold + 5'(fits[v]);
    end
    fits[16] = 1'b0;
    erased     = 5'd0;
    for (int v = 0; v < 16; v++) begin
      if (fits[v] && !fits[v + 1]) begin
        erased = erased | level_four[v][4:0];
      end
    end
  end

  clock_gate u_gate_threshold (
    .clk         (dsp_clk),
    .enable      (prefix_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_threshold)
  );

  always_ff @(posedge clk_threshold) begin
    if (!dsp_srst_n) begin
      thr_t      <= 5'd0;
      thr_erased <= 5'd0;
    end else begin
      thr_t      <= threshold;
      thr_erased <= erased;
    end
  end

  always_ff @(posedge dsp_clk) begin
    thr_valid <= dsp_srst_n & prefix_valid;
  end

endmodule

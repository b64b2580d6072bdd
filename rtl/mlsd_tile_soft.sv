// Soft output of the four core symbols: decision, bit reliabilities and DFE disagreement.
module mlsd_tile_soft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_valid,
  input  logic [3:0][35:0] core_alpha,    // state c in [9c+8:9c]
  input  logic [3:0][35:0] core_beta,
  input  logic [7:0]       core_dfe,
  output logic             det_valid,
  output logic [43:0]      det_result
);

  logic sum_valid_q;
  logic minimum_valid_q;
  logic sum_clk;
  logic minimum_clk;
  logic result_clk;

  function automatic logic [3:0] saturate(input logic [10:0] difference);
    logic [10:0] magnitude;
    magnitude = difference[10] ? -difference : difference;
    return (magnitude > 11'd15) ? 4'd15 : magnitude[3:0];
  endfunction

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q     <= 1'b0;
      minimum_valid_q <= 1'b0;
      det_valid       <= 1'b0;
    end else begin
      sum_valid_q     <= core_valid;
      minimum_valid_q <= sum_valid_q;
      det_valid       <= minimum_valid_q;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (core_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_minimum_gate (
    .clk         (clk),
    .enable      (sum_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (minimum_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_symbol
    logic [3:1][10:0] sum_next;
    logic [3:1][10:0] sum_q;
    logic [1:0]       dfe_q;
    logic [10:0]      left_zero;
    logic [10:0]      left_one;
    logic [10:0]      right_zero;
    logic [10:0]      right_one;
    logic [1:0]       level;
    logic [10:0]      left_zero_q;
    logic [10:0]      left_one_q;
    logic [10:0]      right_zero_q;
    logic [10:0]      right_one_q;
    logic [1:0]       level_q;
    logic             disagree_q;

    // PATH SUMS
    // Both metric sets are taken relative to state 0 before they are added, which is exact
    // in 9 bits. A modulo sum of the raw metrics and the branch metric could wrap.
    for (genvar c = 1; c < 4; c++) begin : g_state
      logic [8:0] alpha_relative;
      logic [8:0] beta_relative;

      assign alpha_relative = core_alpha[k][9*c +: 9] - core_alpha[k][8:0];
      assign beta_relative  = core_beta[k][9*c +: 9] - core_beta[k][8:0];
      assign sum_next[c]    = {{2{alpha_relative[8]}}, alpha_relative} + {{2{beta_relative[8]}}, beta_relative};
    end

    always_ff @(posedge sum_clk) begin
      sum_q <= sum_next;
      dfe_q <= core_dfe[2*k +: 2];
    end

    // MINIMA AND DECISION
    // The sum of level 0 is 0 by construction. Ties go to the lower level.
    assign left_zero  = $signed(sum_q[1]) < 0 ? sum_q[1] : '0;
    assign left_one   = $signed(sum_q[3]) < $signed(sum_q[2]) ? sum_q[3] : sum_q[2];
    assign right_zero = $signed(sum_q[3]) < 0 ? sum_q[3] : '0;
    assign right_one  = $signed(sum_q[2]) < $signed(sum_q[1]) ? sum_q[2] : sum_q[1];

    always_comb begin
      if ($signed(left_one) < $signed(left_zero)) begin
        level = ($signed(sum_q[3]) < $signed(sum_q[2])) ? 2'd3 : 2'd2;
      end else begin
        level = ($signed(sum_q[1]) < 0) ? 2'd1 : 2'd0;
      end
    end

    always_ff @(posedge minimum_clk) begin
      left_zero_q  <= left_zero;
      left_one_q   <= left_one;
      right_zero_q <= right_zero;
      right_one_q  <= right_one;
      level_q      <= level;
      disagree_q   <= (level != dfe_q);
    end

    // RELIABILITIES AND OUTPUT REGISTER
    always_ff @(posedge result_clk) begin
      det_result[11*k +: 11] <= {disagree_q,
                                 saturate(right_one_q - right_zero_q),
                                 saturate(left_one_q - left_zero_q),
                                 level_q};
    end
  end

endmodule

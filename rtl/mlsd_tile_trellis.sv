// Forward and backward recursions over the tile window, one trellis step per cycle.
module mlsd_tile_trellis
  import mlsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 win_valid,
  input  logic                 win_bank,
  input  logic [6*WINDOW-1:0]  win_sample,
  input  logic [7:0]           win_dfe,
  input  logic [1:0][111:0]    bank_levels,
  output logic                 core_valid,
  output logic [3:0][35:0]     core_alpha,    // alpha[OVERLAP + k] in [k]
  output logic [3:0][35:0]     core_beta,     // beta[OVERLAP + k] in [k]
  output logic [7:0]           core_dfe
);

  localparam int FORWARD_STEPS  = OVERLAP + 4;
  localparam int BACKWARD_STEPS = OVERLAP + 3;
  localparam int LAST_GROUP     = FORWARD_STEPS + 1;

  // Register group r holds the samples of window positions sample_low(r) to sample_high(r),
  // which the branch metrics of forward and backward steps r and later still need.
  function automatic int sample_low(int group);
    int low;
    low = group;
    if (group < BACKWARD_STEPS && WINDOW - BACKWARD_STEPS < low) begin
      low = WINDOW - BACKWARD_STEPS;
    end
    return low;
  endfunction

  function automatic int sample_high(int group);
    return (WINDOW - 1 - group > FORWARD_STEPS - 1) ? WINDOW - 1 - group : FORWARD_STEPS - 1;
  endfunction

  // Group 0 is the input register stage. Group r > 0 holds the branch metrics of step r - 1
  // and the path metrics after step r - 2. The last group holds the core symbols' metrics.
  //
  // The data registers of odd groups hold their values inverted, and every read undoes it.
  // The kit flops have only an inverted output, so a value carried from one group to the
  // next then needs no inverter.
  for (genvar r = 0; r <= LAST_GROUP; r++) begin : g_group
    localparam bit INVERTED = (r % 2 == 1);

    logic       enter;
    logic       valid_q;
    logic       group_clk;
    logic [7:0] dfe_q;
    logic [7:0] dfe;

    // VALID AND CLOCK GATE
    if (r == 0) begin : g_enter
      assign enter = win_valid;
    end else begin : g_enter
      assign enter = g_group[r-1].valid_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= enter;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enter | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // DFE DECISIONS
    if (r == 0) begin : g_dfe
      always_ff @(posedge group_clk) begin
        dfe_q <= win_dfe;
      end
    end else begin : g_dfe
      always_ff @(posedge group_clk) begin
        dfe_q <= g_group[r-1].dfe ^ {8{INVERTED}};
      end
    end

    assign dfe = dfe_q ^ {8{INVERTED}};

    // SAMPLES AND BANK
    if (r < FORWARD_STEPS) begin : g_samples
      localparam int LOW   = sample_low(r);
      localparam int HIGH  = sample_high(r);
      localparam int WIDTH = 6 * (HIGH - LOW + 1);

      logic [HIGH:LOW][5:0] sample_q;
      logic [HIGH:LOW][5:0] sample;
      logic                 bank_q;
      logic                 bank;

      if (r == 0) begin : g_load
        always_ff @(posedge group_clk) begin
          sample_q <= win_sample;
          bank_q   <= win_bank;
        end
      end else begin : g_load
        always_ff @(posedge group_clk) begin
          sample_q <= g_group[r-1].g_samples.sample[HIGH:LOW] ^ {WIDTH{INVERTED}};
          bank_q   <= g_group[r-1].g_samples.bank ^ INVERTED;
        end
      end

      assign sample = sample_q ^ {WIDTH{INVERTED}};
      assign bank   = bank_q ^ INVERTED;
    end

    // BRANCH METRICS OF STEP r - 1
    if (r >= 1 && r <= FORWARD_STEPS) begin : g_branch
      logic [111:0] levels;
      logic [111:0] forward_next;
      logic [15:0]  forward_carry_next;
      logic [111:0] forward_q;
      logic [15:0]  forward_carry_q;
      logic [111:0] forward;
      logic [15:0]  forward_carry;

      assign levels = g_group[r-1].g_samples.bank ? bank_levels[1] : bank_levels[0];

      mlsd_tile_branch u_forward (
        .sample    (g_group[r-1].g_samples.sample[r-1]),
        .levels    (levels),
        .magnitude (forward_next),
        .negative  (forward_carry_next)
      );

      always_ff @(posedge group_clk) begin
        forward_q       <= forward_next ^ {112{INVERTED}};
        forward_carry_q <= forward_carry_next ^ {16{INVERTED}};
      end

      assign forward       = forward_q ^ {112{INVERTED}};
      assign forward_carry = forward_carry_q ^ {16{INVERTED}};

      // The backward step runs from state c to its successor n, so its metrics are transposed.
      if (r <= BACKWARD_STEPS) begin : g_backward
        logic [111:0] magnitude;
        logic [15:0]  negative;
        logic [111:0] backward_next;
        logic [15:0]  backward_carry_next;
        logic [111:0] backward_q;
        logic [15:0]  backward_carry_q;
        logic [111:0] backward;
        logic [15:0]  backward_carry;

        mlsd_tile_branch u_backward (
          .sample    (g_group[r-1].g_samples.sample[WINDOW-r]),
          .levels    (levels),
          .magnitude (magnitude),
          .negative  (negative)
        );

        for (genvar i = 0; i < 4; i++) begin : g_from
          for (genvar s = 0; s < 4; s++) begin : g_to
            assign backward_next[7*(4*i+s) +: 7] = magnitude[7*(4*s+i) +: 7];
            assign backward_carry_next[4*i+s]     = negative[4*s+i];
          end
        end

        always_ff @(posedge group_clk) begin
          backward_q       <= backward_next ^ {112{INVERTED}};
          backward_carry_q <= backward_carry_next ^ {16{INVERTED}};
        end

        assign backward       = backward_q ^ {112{INVERTED}};
        assign backward_carry = backward_carry_q ^ {16{INVERTED}};
      end
    end

    // FORWARD STEP r - 2
    if (r >= 2) begin : g_alpha
      localparam int HIGH  = r - 2;
      localparam int LOW   = (HIGH < OVERLAP) ? HIGH : OVERLAP;
      localparam int WIDTH = 36 * (HIGH - LOW + 1);

      logic [HIGH:LOW][35:0] alpha_q;
      logic [HIGH:LOW][35:0] alpha;
      logic [35:0]           previous;
      logic [35:0]           next;

      if (r == 2) begin : g_start
        assign previous = '0;
      end else begin : g_start
        assign previous = g_group[r-1].g_alpha.alpha[r-3];
      end

      mlsd_tile_acs u_acs (
        .metrics_in   (previous),
        .branch       (g_group[r-1].g_branch.forward),
        .branch_carry (g_group[r-1].g_branch.forward_carry),
        .metrics_out  (next)
      );

      if (HIGH > LOW) begin : g_store
        always_ff @(posedge group_clk) begin
          alpha_q <= {next, g_group[r-1].g_alpha.alpha[HIGH-1:LOW]} ^ {WIDTH{INVERTED}};
        end
      end else begin : g_store
        always_ff @(posedge group_clk) begin
          alpha_q <= next ^ {WIDTH{INVERTED}};
        end
      end

      assign alpha = alpha_q ^ {WIDTH{INVERTED}};
    end

    // BACKWARD STEP r - 2
    if (r >= 2) begin : g_beta
      localparam int LIVE  = WINDOW - r;
      localparam int LOW   = (LIVE > OVERLAP) ? LIVE : OVERLAP;
      localparam int HIGH  = (LIVE > OVERLAP + 3) ? LIVE : OVERLAP + 3;
      localparam int WIDTH = 36 * (HIGH - LOW + 1);

      logic [HIGH:LOW][35:0] beta_q;
      logic [HIGH:LOW][35:0] beta;

      if (r - 2 < BACKWARD_STEPS) begin : g_step
        logic [35:0] previous;
        logic [35:0] next;

        if (r == 2) begin : g_start
          assign previous = '0;
        end else begin : g_start
          assign previous = g_group[r-1].g_beta.beta[LIVE+1];
        end

        mlsd_tile_acs u_acs (
          .metrics_in   (previous),
          .branch       (g_group[r-1].g_branch.g_backward.backward),
          .branch_carry (g_group[r-1].g_branch.g_backward.backward_carry),
          .metrics_out  (next)
        );

        if (HIGH > LOW) begin : g_store
          always_ff @(posedge group_clk) begin
            beta_q <= {g_group[r-1].g_beta.beta[HIGH:LOW+1], next} ^ {WIDTH{INVERTED}};
          end
        end else begin : g_store
          always_ff @(posedge group_clk) begin
            beta_q <= next ^ {WIDTH{INVERTED}};
          end
        end
      end else begin : g_step
        always_ff @(posedge group_clk) begin
          beta_q <= g_group[r-1].g_beta.beta[HIGH:LOW] ^ {WIDTH{INVERTED}};
        end
      end

      assign beta = beta_q ^ {WIDTH{INVERTED}};
    end
  end

  // CORE METRICS
  assign core_valid = g_group[LAST_GROUP].valid_q;
  assign core_dfe   = g_group[LAST_GROUP].dfe;
  assign core_alpha = g_group[LAST_GROUP].g_alpha.alpha;
  assign core_beta  = g_group[LAST_GROUP].g_beta.beta;

endmodule

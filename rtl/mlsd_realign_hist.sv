// RS symbol minima of aligned records and the 16-bin histogram of each codeword.
module mlsd_realign_hist (
  input  logic         dsp_clk,
  input  logic         dsp_srst_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic         rec_first,
  input  logic         rec_last,
  input  logic [2:0]   rec_head,        // symbols before the record's first whole RS symbol
  input  logic [4:0]   rec_erase_max,
  input  logic [255:0] rec_rel,

  output logic         hist_done,
  output logic [159:0] hist_bins,       // held from the codeword's end to the next codeword's end
  output logic [4:0]   hist_erase_max
);

  function automatic logic [3:0] lowest(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  // WINDOW MINIMA
  // window_min[q] is the minimum over symbols q to q+3, cut at symbol 31, so any
  // five-symbol group is the minimum of two neighbouring windows.

  logic [31:0][3:0] symbol_min;
  logic [31:0][3:0] pair_min;
  logic [31:0][3:0] window_min;
  logic [3:0]       prefix_three;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      symbol_min[q] = lowest(rec_rel[8*q +: 4], rec_rel[8*q+4 +: 4]);
    end
    for (int q = 0; q < 31; q++) begin
      pair_min[q] = lowest(symbol_min[q], symbol_min[q+1]);
    end
    pair_min[31] = symbol_min[31];
    for (int q = 0; q < 30; q++) begin
      window_min[q] = lowest(pair_min[q], pair_min[q+2]);
    end
    window_min[30] = pair_min[30];
    window_min[31] = pair_min[31];
    prefix_three   = lowest(pair_min[0], symbol_min[2]);
  end

  logic             clk_window;
  logic             window_valid;
  logic [31:0][3:0] window_q;
  logic [3:0]       prefix_one_q;
  logic [3:0]       prefix_two_q;
  logic [3:0]       prefix_three_q;
  logic [2:0]       window_head;
  logic             window_first;
  logic             window_last;
  logic [4:0]       window_erase_max;

  clock_gate u_gate_window (
    .clk         (dsp_clk),
    .enable      (rec_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  always_ff @(posedge clk_window) begin
    window_q         <= window_min;
    prefix_one_q     <= symbol_min[0];
    prefix_two_q     <= pair_min[0];
    prefix_three_q   <= prefix_three;
    window_head      <= rec_head;
    window_first     <= rec_first;
    window_last      <= rec_last;
    window_erase_max <= rec_erase_max;
  end

  always_ff @(posedge dsp_clk) begin
    window_valid <= dsp_srst_n & rec_valid;
  end

  // RS SYMBOL SLOTS
  // Slot 0 closes the RS symbol carried over from the previous record, slots 1
  // to 6 are the whole RS symbols of this record. Up to 7 complete per record.

  logic [6:0][3:0] slot_value;
  logic [6:0]      slot_valid;
  logic [3:0]      head_min;
  logic [3:0]      tail_min;
  logic [3:0]      carry_min;

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      slot_value[k] = 4'd0;
      for (int h = 0; h < 5; h++) begin
        if (window_head == 3'(h) && h + 5 * k <= 32) begin
          slot_value[k] = lowest(window_q[h + 5 * (k - 1)], window_q[h + 5 * (k - 1) + 1]);
        end
      end
    end

    case (window_head)
      3'd1:    head_min = prefix_one_q;
      3'd2:    head_min = prefix_two_q;
      3'd3:    head_min = prefix_three_q;
      default: head_min = window_q[0];
    endcase

    case (window_head)
      3'd0:    tail_min = window_q[30];
      3'd1:    tail_min = window_q[31];
      3'd3:    tail_min = window_q[28];
      default: tail_min = window_q[29];
    endcase

    slot_value[0] = lowest(head_min, carry_min);
    slot_valid[0] = (window_head != 3'd0);
    for (int k = 1; k <= 5; k++) begin
      slot_valid[k] = 1'b1;
    end
    slot_valid[6] = (window_head <= 3'd2);
  end

  logic            clk_slot;
  logic            slot_stage_valid;
  logic [6:0][3:0] slot_value_q;
  logic [6:0]      slot_valid_q;
  logic            slot_first;
  logic            slot_last;
  logic [4:0]      slot_erase_max;

  clock_gate u_gate_slot (
    .clk         (dsp_clk),
    .enable      (window_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  always_ff @(posedge clk_slot) begin
    if (!dsp_srst_n) begin
      carry_min <= 4'd0;
    end else if (window_head != 3'd2) begin
      carry_min <= tail_min;
    end
  end

  always_ff @(posedge clk_slot) begin
    slot_value_q   <= slot_value;
    slot_valid_q   <= slot_valid;
    slot_first     <= window_first;
    slot_last      <= window_last;
    slot_erase_max <= window_erase_max;
  end

  always_ff @(posedge dsp_clk) begin
    slot_stage_valid <= dsp_srst_n & window_valid;
  end

  // BIN INCREMENTS

  logic [15:0][2:0] increment;

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      increment[v] = 3'd0;
      for (int k = 0; k < 7; k++) begin
        increment[v] = increment[v] + 3'(slot_valid_q[k] && slot_value_q[k] == 4'(v));
      end
    end
  end

  logic             clk_count;
  logic             count_valid;
  logic [15:0][2:0] increment_q;
  logic             count_first;
  logic             count_last;
  logic [4:0]       count_erase_max;

  clock_gate u_gate_count (
    .clk         (dsp_clk),
    .enable      (slot_stage_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count) begin
    increment_q     <= increment;
    count_first     <= slot_first;
    count_last      <= slot_last;
    count_erase_max <= slot_erase_max;
  end

  always_ff @(posedge dsp_clk) begin
    count_valid <= dsp_srst_n & slot_stage_valid;
  end

  // BIN ACCUMULATION
  // The first record of a codeword restarts the bins. At the last record the
  // totals are copied out, since the next codeword may start in the next cycle.

  logic [15:0][9:0] bin_total;
  logic [15:0][9:0] bin_total_next;
  logic [4:0]       codeword_erase_max;
  logic             clk_bins;
  logic             clk_final;

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      bin_total_next[v] = (count_first ? 10'd0 : bin_total[v]) + 10'(increment_q[v]);
    end
  end

  clock_gate u_gate_bins (
    .clk         (dsp_clk),
    .enable      (count_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_bins)
  );

  always_ff @(posedge clk_bins) begin
    if (!dsp_srst_n) begin
      bin_total               <= '0;
      codeword_erase_max <= 5'd0;
    end else begin
      bin_total <= bin_total_next;
      if (count_first) begin
        codeword_erase_max <= count_erase_max;
      end
    end
  end

  clock_gate u_gate_final (
    .clk         (dsp_clk),
    .enable      ((count_valid & count_last) | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_final)
  );

  always_ff @(posedge clk_final) begin
    if (!dsp_srst_n) begin
      hist_bins      <= '0;
      hist_erase_max <= 5'd0;
    end else begin
      hist_bins      <= bin_total_next;
      hist_erase_max <= codeword_erase_max;
    end
  end

  always_ff @(posedge dsp_clk) begin
    hist_done <= dsp_srst_n & count_valid & count_last;
  end

endmodule

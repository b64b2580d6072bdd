// Codeword framing of the marked beats into buffer records, with the histogram snapshot.
module mlsd_realign (
  input  logic         dsp_clk,
  input  logic         dsp_srst_n,
  input  logic         scan_en,

  // marked beat
  input  logic         mk_valid,
  input  logic [63:0]  mk_bits,
  input  logic [255:0] mk_rel,
  input  logic [6:0]   mk_beat,
  input  logic         mk_cw_lock,
  input  logic [6:0]   mk_cw_beat,
  input  logic [4:0]   mk_cw_offset,
  input  logic [4:0]   mk_erase_max,

  // record to the codeword buffer, in its write cycle
  output logic         rec_write,
  output logic         rec_pass,
  output logic         rec_first,
  output logic         rec_last,
  output logic         rec_rewind,     // return the write pointer to the codeword's first record
  output logic [6:0]   rec_beat,
  output logic [63:0]  rec_bits,
  output logic [255:0] rec_rel,

  // threshold
  output logic         hist_done,
  output logic [159:0] hist_bins,
  output logic [4:0]   hist_erase_max,
  input  logic         thr_valid,
  input  logic [4:0]   thr_t,
  input  logic [4:0]   thr_erased,

  // status
  output logic         st_framing,
  output logic [31:0]  st_cw_count,
  output logic [31:0]  st_erased_count,
  output logic [31:0]  st_cw_dropped,
  output logic [159:0] st_hist_bins,
  output logic [15:0]  st_hist_cw,
  output logic [4:0]   st_hist_t,
  output logic         st_hist_valid
);

  localparam logic [6:0] LAST_INDEX = 7'd84;

  typedef enum logic [1:0] {
    MODE_PASS  = 2'd0,
    MODE_WAIT  = 2'd1,
    MODE_FRAME = 2'd2
  } mode_t;

  function automatic logic [2:0] next_head(input logic [2:0] head);
    return (head >= 3'd2) ? head - 3'd2 : head + 3'd3;
  endfunction

  // INPUT REGISTERS

  logic             clk_input;
  logic             in_valid;
  logic [31:0][9:0] in_symbol;     // {right rel, left rel, right bit, left bit}
  logic [6:0]       in_beat;
  logic             in_lock;
  logic [6:0]       in_cw_beat;
  logic [4:0]       in_cw_offset;
  logic [4:0]       in_erase_max;

  clock_gate u_gate_input (
    .clk         (dsp_clk),
    .enable      (mk_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    for (int q = 0; q < 32; q++) begin
      in_symbol[q] <= {mk_rel[8*q +: 8], mk_bits[2*q +: 2]};
    end
    in_beat      <= mk_beat;
    in_lock      <= mk_cw_lock;
    in_cw_beat   <= mk_cw_beat;
    in_cw_offset <= mk_cw_offset;
    in_erase_max <= mk_erase_max;
  end

  always_ff @(posedge dsp_clk) begin
    in_valid    <= dsp_srst_n & mk_valid;
  end

  // FRAMING STATE

  mode_t      mode;
  logic       armed;
  logic [6:0] lock_beat;
  logic [4:0] lock_offset;
  logic       held_valid;
  logic [6:0] held_index;       // aligned beat of the held beat while framing
  logic [2:0] held_head;        // symbols that close the RS symbol left open by the previous record
  logic [6:0] held_beat;
  logic [4:0] held_erase_max;

  logic       capture;
  logic [6:0] frame_beat;
  logic [4:0] frame_offset;
  logic       frame_start;
  logic       frame_keep;
  logic       frame_lost;
  logic       new_framed;
  logic [6:0] new_index;
  logic [2:0] new_head;
  mode_t      mode_next;

  always_comb begin
    capture      = (mode == MODE_PASS) & armed & in_lock;
    frame_beat   = capture ? in_cw_beat : lock_beat;
    frame_offset = capture ? in_cw_offset : lock_offset;
    frame_start  = (capture | ((mode == MODE_WAIT) & in_lock)) & (in_beat == frame_beat);
    frame_keep   = (mode == MODE_FRAME) & in_lock;
    frame_lost   = (mode == MODE_FRAME) & ~in_lock;
    new_framed   = frame_start | frame_keep;

    if (frame_keep && held_index != LAST_INDEX) begin
      new_index = held_index + 7'd1;
      new_head  = next_head(held_head);
    end else begin
      new_index = 7'd0;
      new_head  = 3'd0;
    end

    if (frame_start) begin
      mode_next = MODE_FRAME;
    end else if (capture) begin
      mode_next = MODE_WAIT;
    end else if (!in_lock) begin
      mode_next = MODE_PASS;
    end else begin
      mode_next = mode;
    end
  end

  // RECORD DECISION
  // The record of the held beat is decided when the next beat arrives. A lock
  // loss keeps the held aligned beat only when it ends a codeword without taking
  // symbols from the new beat (offset 0).

  logic        pair_pass;
  logic        cut_complete;
  logic        record_write;
  logic        record_first;
  logic        record_last;
  logic        record_rewind;
  logic        codeword_drop;
  logic [4:0]  rotate_amount;
  logic [31:0] merge_mask;

  always_comb begin
    pair_pass     = held_valid & (mode != MODE_FRAME);
    cut_complete  = frame_lost & (lock_offset == 5'd0) & (held_index == LAST_INDEX);
    record_write  = pair_pass | frame_keep | cut_complete;
    record_first  = frame_keep & (held_index == 7'd0);
    record_last   = (frame_keep | cut_complete) & (held_index == LAST_INDEX);
    record_rewind = frame_lost & ~cut_complete & (held_index != 7'd0);
    rotate_amount = new_framed ? frame_offset : 5'd0;

    // Only a codeword that has started is dropped. One that would have started
    // in the beat that lost lock is not counted, since that beat passes through.
    codeword_drop = frame_lost & ~cut_complete;

    for (int q = 0; q < 32; q++) begin
      merge_mask[q] = frame_keep & ({1'b0, lock_offset} + 6'(q) >= 6'd32);
    end
  end

  // The drop count and the framing flag are reported one beat late, when the
  // record of the beat that lost lock is decided.
  logic drop_pending;
  logic clk_frame;

  clock_gate u_gate_frame (
    .clk         (dsp_clk),
    .enable      (in_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame) begin
    if (!dsp_srst_n) begin
      mode           <= MODE_PASS;
      armed          <= 1'b0;
      lock_beat      <= 7'd0;
      lock_offset    <= 5'd0;
      held_valid     <= 1'b0;
      held_index     <= 7'd0;
      held_head      <= 3'd0;
      held_beat      <= 7'd0;
      held_erase_max <= 5'd0;
      drop_pending   <= 1'b0;
      st_cw_dropped  <= 32'd0;
      st_framing     <= 1'b0;
    end else begin
      mode           <= mode_next;
      armed          <= armed | ~in_lock;
      held_valid     <= 1'b1;
      held_index     <= new_index;
      held_head      <= new_head;
      held_beat      <= in_beat;
      held_erase_max <= in_erase_max;
      drop_pending   <= codeword_drop;
      st_cw_dropped  <= st_cw_dropped + 32'(drop_pending);
      st_framing     <= (mode == MODE_FRAME);
      if (capture) begin
        lock_beat   <= in_cw_beat;
        lock_offset <= in_cw_offset;
      end
    end
  end

  // COARSE ROTATION
  // A framed beat is rotated down by the codeword offset, so that its symbols
  // from the offset on start at lane 0. Pass-through beats are not rotated.

  logic             rot_valid;
  logic [31:0][9:0] rot_symbol;
  logic [1:0]       rot_fine;
  logic [31:0]      rot_merge_mask;
  logic             rot_write;
  logic             rot_pass;
  logic             rot_first;
  logic             rot_last;
  logic             rot_rewind;
  logic [6:0]       rot_beat;
  logic [2:0]       rot_head;
  logic [4:0]       rot_erase_max;

  always_ff @(posedge clk_frame) begin
    for (int q = 0; q < 32; q++) begin
      rot_symbol[q] <= in_symbol[5'(q) + {rotate_amount[4:2], 2'b00}];
    end
    rot_fine       <= rotate_amount[1:0];
    rot_merge_mask <= merge_mask;
    rot_write      <= record_write;
    rot_pass       <= pair_pass;
    rot_first      <= record_first;
    rot_last       <= record_last;
    rot_rewind     <= record_rewind;
    rot_beat       <= held_beat;
    rot_head       <= held_head;
    rot_erase_max  <= held_erase_max;
  end

  always_ff @(posedge dsp_clk) begin
    rot_valid <= dsp_srst_n & in_valid;
  end

  // FINE ROTATION AND MERGE

  logic             clk_merge;
  logic [31:0][9:0] fine_symbol;
  logic [31:0][9:0] held_symbol;
  logic [31:0][9:0] rec_symbol;
  logic [2:0]       rec_head;
  logic [4:0]       rec_erase_max;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      fine_symbol[q] = rot_symbol[5'(q) + {3'b000, rot_fine}];
    end
  end

  clock_gate u_gate_merge (
    .clk         (dsp_clk),
    .enable      (rot_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_merge)
  );

  always_ff @(posedge clk_merge) begin
    if (!dsp_srst_n) begin
      held_symbol <= '0;
    end else begin
      held_symbol <= fine_symbol;
    end
  end

  always_ff @(posedge clk_merge) begin
    for (int q = 0; q < 32; q++) begin
      rec_symbol[q] <= rot_merge_mask[q] ? fine_symbol[q] : held_symbol[q];
    end
    rec_beat      <= rot_beat;
    rec_head      <= rot_head;
    rec_erase_max <= rot_erase_max;
  end

  always_ff @(posedge dsp_clk) begin
    rec_write  <= dsp_srst_n & rot_valid & rot_write;
    rec_pass   <= dsp_srst_n & rot_valid & rot_pass;
    rec_first  <= dsp_srst_n & rot_valid & rot_first;
    rec_last   <= dsp_srst_n & rot_valid & rot_last;
    rec_rewind <= dsp_srst_n & rot_valid & rot_rewind;
  end

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      rec_bits[2*q +: 2] = rec_symbol[q][1:0];
      rec_rel[8*q +: 8]  = rec_symbol[q][9:2];
    end
  end

  // RS SYMBOL MINIMUM AND HISTOGRAM

  mlsd_realign_hist u_hist (
    .dsp_clk        (dsp_clk),
    .dsp_srst_n     (dsp_srst_n),
    .scan_en        (scan_en),
    .rec_valid      (rec_write & ~rec_pass),
    .rec_first      (rec_first),
    .rec_last       (rec_last),
    .rec_head       (rec_head),
    .rec_erase_max  (rec_erase_max),
    .rec_rel        (rec_rel),
    .hist_done      (hist_done),
    .hist_bins      (hist_bins),
    .hist_erase_max (hist_erase_max)
  );

  // SNAPSHOT
  // The codeword is counted in the same cycle as its snapshot is taken, so the
  // snapshot's codeword number always matches the count.

  logic clk_snapshot;

  clock_gate u_gate_snapshot (
    .clk         (dsp_clk),
    .enable      (thr_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    if (!dsp_srst_n) begin
      st_cw_count     <= 32'd0;
      st_erased_count <= 32'd0;
      st_hist_bins    <= '0;
      st_hist_cw      <= 16'd0;
      st_hist_t       <= 5'd0;
      st_hist_valid   <= 1'b0;
    end else begin
      st_cw_count     <= st_cw_count + 32'd1;
      st_erased_count <= st_erased_count + 32'(thr_erased);
      st_hist_bins    <= hist_bins;
      st_hist_cw      <= st_cw_count[15:0] + 16'd1;
      st_hist_t       <= thr_t;
      st_hist_valid   <= 1'b1;
    end
  end

endmodule

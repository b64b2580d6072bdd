// Codeword buffer: record FIFO in five SRAMs, codeword readout and erasure flags.
module mlsd_cwbuf (
  input  logic         dsp_clk,
  input  logic         dsp_srst_n,
  input  logic         scan_en,

  // record from the realigner, in its write cycle
  input  logic         rec_write,
  input  logic         rec_pass,
  input  logic         rec_first,
  input  logic         rec_last,
  input  logic         rec_rewind,
  input  logic [6:0]   rec_beat,
  input  logic [63:0]  rec_bits,
  input  logic [255:0] rec_rel,

  input  logic [4:0]   thr_t,

  // output beat, registered at the east edge
  output logic         out_valid,
  output logic         out_strobe,
  output logic [6:0]   out_beat,
  output logic [63:0]  out_bits,
  output logic [255:0] out_rel,
  output logic [63:0]  out_erase
);

  localparam int         MARKERS    = 8;
  localparam logic [6:0] LAST_INDEX = 7'd84;

  function automatic logic [6:0] next_beat(input logic [6:0] beat);
    return (beat == 7'd84) ? 7'd0 : beat + 7'd1;
  endfunction

  function automatic logic [2:0] next_head(input logic [2:0] head);
    return (head >= 3'd2) ? head - 3'd2 : head + 3'd3;
  endfunction

  // WRITE POINTERS
  // Records before the commit pointer may be read. A pass-through record is
  // committed when written, a codeword's records all at once by its last one.

  logic       clk_write;
  logic [6:0] write_pointer;
  logic [6:0] codeword_start;
  logic [6:0] commit_pointer;
  logic [6:0] commit_delayed;
  logic [6:0] expected_beat;
  logic       beat_known;

  clock_gate u_gate_write (
    .clk         (dsp_clk),
    .enable      (rec_write | rec_rewind | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (!dsp_srst_n) begin
      write_pointer  <= 7'd0;
      codeword_start <= 7'd0;
      commit_pointer <= 7'd0;
      expected_beat  <= 7'd0;
      beat_known     <= 1'b0;
    end else if (rec_rewind) begin
      write_pointer <= codeword_start;
      beat_known    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
      expected_beat <= next_beat(rec_beat);
      beat_known    <= 1'b1;
      if (rec_first) begin
        codeword_start <= write_pointer;
      end
      if (rec_pass | rec_last) begin
        commit_pointer <= write_pointer + 7'd1;
      end
    end
  end

  // The extra cycle lets the threshold of a codeword reach the erasure logic
  // together with the codeword's first record.
  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      commit_delayed <= 7'd0;
    end else begin
      commit_delayed <= commit_pointer;
    end
  end

  // SRAMS

  logic              read_enable;
  logic [6:0]        read_address;
  logic [4:0][63:0]  write_word;
  logic [4:0][63:0]  read_word;

  assign write_word = {rec_rel, rec_bits};

  sram_2p_128x64 u_sram_0 (
    .clk     (dsp_clk),
    .wr_en   (rec_write),
    .wr_addr (write_pointer),
    .wr_data (write_word[0]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_word[0])
  );

  sram_2p_128x64 u_sram_1 (
    .clk     (dsp_clk),
    .wr_en   (rec_write),
    .wr_addr (write_pointer),
    .wr_data (write_word[1]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_word[1])
  );

  sram_2p_128x64 u_sram_2 (
    .clk     (dsp_clk),
    .wr_en   (rec_write),
    .wr_addr (write_pointer),
    .wr_data (write_word[2]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_word[2])
  );

  sram_2p_128x64 u_sram_3 (
    .clk     (dsp_clk),
    .wr_en   (rec_write),
    .wr_addr (write_pointer),
    .wr_data (write_word[3]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_word[3])
  );

  sram_2p_128x64 u_sram_4 (
    .clk     (dsp_clk),
    .wr_en   (rec_write),
    .wr_addr (write_pointer),
    .wr_data (write_word[4]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_word[4])
  );

  // MARKERS
  // Beat numbers of consecutive records follow each other, so only a codeword's
  // first record and a record that breaks the sequence leave a marker with its
  // beat number. A rewind removes the newest marker, which is always the first
  // record of the codeword being dropped.

  logic                    marker_push;
  logic                    marker_pop;
  logic                    marker_hit;
  logic [MARKERS-1:0][6:0] marker_address;
  logic [MARKERS-1:0][6:0] marker_beat;
  logic [MARKERS-1:0]      marker_strobe;
  logic [2:0]              marker_head;
  logic [2:0]              marker_tail;
  logic [3:0]              marker_count;
  logic                    clk_marker;

  assign marker_push = rec_write & (rec_first | ~beat_known | (rec_beat != expected_beat));

  clock_gate u_gate_marker (
    .clk         (dsp_clk),
    .enable      (marker_push | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_marker)
  );

  always_ff @(posedge clk_marker) begin
    marker_address[marker_tail] <= write_pointer;
    marker_beat[marker_tail]    <= rec_beat;
    marker_strobe[marker_tail]  <= rec_first;
  end

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      marker_head  <= 3'd0;
      marker_tail  <= 3'd0;
      marker_count <= 4'd0;
    end else begin
      marker_head  <= marker_head + 3'(marker_pop);
      marker_tail  <= marker_tail + 3'(marker_push) - 3'(rec_rewind);
      marker_count <= marker_count + 4'(marker_push) - 4'(rec_rewind) - 4'(marker_pop);
    end
  end

  marker_room: assert property (@(posedge dsp_clk) disable iff (!dsp_srst_n) !(marker_push && marker_count == 4'(MARKERS)))
    else $error("codeword buffer marker queue overflow");

  // READ ISSUE

  logic       clk_issue;
  logic       read_issue;
  logic [6:0] read_pointer;
  logic [6:0] issue_beat;
  logic       issue_strobe;
  logic       issue_framed;
  logic [6:0] issue_index;
  logic [2:0] issue_head;
  logic [6:0] last_beat;
  logic       last_framed;
  logic [6:0] last_index;
  logic [2:0] last_head;

  assign read_issue = (read_pointer != commit_delayed);
  assign marker_hit = (marker_count != 4'd0) & (marker_address[marker_head] == read_pointer);
  assign marker_pop = read_issue & marker_hit;

  always_comb begin
    issue_beat   = marker_hit ? marker_beat[marker_head] : next_beat(last_beat);
    issue_strobe = marker_hit & marker_strobe[marker_head];
    if (issue_strobe) begin
      issue_framed = 1'b1;
      issue_index  = 7'd0;
      issue_head   = 3'd0;
    end else if (last_framed && last_index != LAST_INDEX) begin
      issue_framed = 1'b1;
      issue_index  = last_index + 7'd1;
      issue_head   = next_head(last_head);
    end else begin
      issue_framed = 1'b0;
      issue_index  = 7'd0;
      issue_head   = 3'd0;
    end
  end

  clock_gate u_gate_issue (
    .clk         (dsp_clk),
    .enable      (read_issue | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_issue)
  );

  always_ff @(posedge clk_issue) begin
    if (!dsp_srst_n) begin
      read_pointer <= 7'd0;
      last_beat    <= 7'd0;
      last_framed  <= 1'b0;
      last_index   <= 7'd0;
      last_head    <= 3'd0;
    end else begin
      read_pointer <= read_pointer + 7'd1;
      last_beat    <= issue_beat;
      last_framed  <= issue_framed;
      last_index   <= issue_index;
      last_head    <= issue_head;
    end
  end

  logic [6:0] read_beat;
  logic       read_strobe;
  logic       read_framed;
  logic [2:0] read_head;

  always_ff @(posedge clk_issue) begin
    read_address <= read_pointer;
    read_beat    <= issue_beat;
    read_strobe  <= issue_strobe;
    read_framed  <= issue_framed;
    read_head    <= issue_head;
  end

  always_ff @(posedge dsp_clk) begin
    read_enable <= dsp_srst_n & read_issue;
  end

  // READ PIPELINE
  // The record after the one being sent is held one stage ahead, because the
  // last RS symbol of a framed record may end in the next record.

  logic       clk_access;
  logic       access_valid;
  logic [6:0] access_beat;
  logic       access_strobe;
  logic       access_framed;
  logic [2:0] access_head;

  clock_gate u_gate_access (
    .clk         (dsp_clk),
    .enable      (read_enable | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_access)
  );

  always_ff @(posedge clk_access) begin
    access_beat   <= read_beat;
    access_strobe <= read_strobe;
    access_framed <= read_framed;
    access_head   <= read_head;
  end

  always_ff @(posedge dsp_clk) begin
    access_valid <= dsp_srst_n & read_enable;
  end

  logic             clk_ahead;
  logic             ahead_valid;
  logic [4:0][63:0] ahead_word;
  logic [6:0]       ahead_beat;
  logic             ahead_strobe;
  logic             ahead_framed;
  logic [2:0]       ahead_head;

  clock_gate u_gate_ahead (
    .clk         (dsp_clk),
    .enable      (access_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ahead)
  );

  always_ff @(posedge clk_ahead) begin
    ahead_word   <= read_word;
    ahead_beat   <= access_beat;
    ahead_strobe <= access_strobe;
    ahead_framed <= access_framed;
    ahead_head   <= access_head;
  end

  always_ff @(posedge dsp_clk) begin
    ahead_valid <= dsp_srst_n & access_valid;
  end

  logic             clk_current;
  logic             current_valid;
  logic [4:0][63:0] current_word;
  logic [6:0]       current_beat;
  logic             current_strobe;
  logic             current_framed;
  logic [2:0]       current_head;

  clock_gate u_gate_current (
    .clk         (dsp_clk),
    .enable      (ahead_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_current)
  );

  always_ff @(posedge clk_current) begin
    current_word   <= ahead_word;
    current_beat   <= ahead_beat;
    current_strobe <= ahead_strobe;
    current_framed <= ahead_framed;
    current_head   <= ahead_head;
  end

  always_ff @(posedge dsp_clk) begin
    current_valid <= dsp_srst_n & ahead_valid;
  end

  // ERASURE FLAGS
  // A symbol is low when either of its bits is below T. The RS symbol that
  // crosses into the next record takes the low flags of both records, and the
  // result is kept as the carry for the next record's head.

  logic [255:0] current_rel;
  logic [255:0] ahead_rel;
  logic [4:0]   threshold;
  logic [4:0]   threshold_hold;
  logic [31:0]  current_low;
  logic [3:0]   ahead_low;
  logic         straddle_low;
  logic         carry_low;
  logic [4:0][31:0] phase_erase;
  logic [31:0]  symbol_erase;
  logic         clk_erase;

  assign current_rel = current_word[4:1];
  assign ahead_rel   = ahead_word[4:1];
  assign threshold   = current_strobe ? thr_t : threshold_hold;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      current_low[q] = ({1'b0, current_rel[8*q +: 4]} < threshold) | ({1'b0, current_rel[8*q+4 +: 4]} < threshold);
    end
    for (int q = 0; q < 4; q++) begin
      ahead_low[q] = ({1'b0, ahead_rel[8*q +: 4]} < threshold) | ({1'b0, ahead_rel[8*q+4 +: 4]} < threshold);
    end
  end

  // Tail of the current record and head of the record after it, by the
  // current record's head. A record with head 2 ends on a whole RS symbol.
  always_comb begin
    case (current_head)
      3'd0:    straddle_low = (|current_low[31:30]) | (|ahead_low[2:0]);
      3'd1:    straddle_low = current_low[31] | (|ahead_low[3:0]);
      3'd3:    straddle_low = (|current_low[31:28]) | ahead_low[0];
      3'd4:    straddle_low = (|current_low[31:29]) | (|ahead_low[1:0]);
      default: straddle_low = 1'b0;
    endcase
  end

  for (genvar h = 0; h < 5; h++) begin : g_phase
    for (genvar q = 0; q < 32; q++) begin : g_symbol
      localparam int  GROUP_START = (q < h) ? 0 : h + 5 * ((q - h) / 5);
      localparam int  GROUP_END   = (q < h) ? h - 1 : ((GROUP_START + 4 > 31) ? 31 : GROUP_START + 4);
      localparam bit  IN_HEAD     = (q < h);
      localparam bit  IN_TAIL     = (q >= h) && (GROUP_START + 4 > 31);
      if (IN_HEAD) begin : g_head
        assign phase_erase[h][q] = carry_low;
      end else if (IN_TAIL) begin : g_tail
        assign phase_erase[h][q] = straddle_low;
      end else begin : g_whole
        assign phase_erase[h][q] = |current_low[GROUP_END:GROUP_START];
      end
    end
  end

  always_comb begin
    case (current_head)
      3'd1:    symbol_erase = phase_erase[1];
      3'd2:    symbol_erase = phase_erase[2];
      3'd3:    symbol_erase = phase_erase[3];
      3'd4:    symbol_erase = phase_erase[4];
      default: symbol_erase = phase_erase[0];
    endcase
  end

  clock_gate u_gate_erase (
    .clk         (dsp_clk),
    .enable      ((current_valid & current_framed) | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_erase)
  );

  always_ff @(posedge clk_erase) begin
    if (!dsp_srst_n) begin
      carry_low      <= 1'b0;
      threshold_hold <= 5'd0;
    end else begin
      carry_low      <= straddle_low;
      threshold_hold <= threshold;
    end
  end

  // OUTPUT BEAT

  assign out_valid  = current_valid;
  assign out_strobe = current_valid & current_strobe;
  assign out_beat   = current_beat;
  assign out_bits   = current_word[0];
  assign out_rel    = current_rel;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      out_erase[2*q +: 2] = {2{current_valid & current_framed & symbol_erase[q]}};
    end
  end

endmodule

// Dsp end of the read crossing: status words, histogram snapshot and log entries.
module mlsd_read_dsp (
  input  logic         dsp_clk,
  input  logic         dsp_srst_n,
  input  logic         scan_en,

  // crossing from the AHB side
  input  logic         read_request,       // ahb_clk level
  input  logic [9:0]   read_address,       // ahb_clk word address, held while the request is high
  output logic         read_acknowledge,
  output logic [181:0] read_word,
  input  logic         dsp_ready,          // from the configuration crossing's dsp end

  // status
  input  logic         st_loaded,
  input  logic         st_framing,
  input  logic [31:0]  st_cfg_beat,
  input  logic [31:0]  st_beat_count,
  input  logic [31:0]  st_cw_count,
  input  logic [31:0]  st_erased_count,
  input  logic [31:0]  st_cw_dropped,
  input  logic [159:0] st_hist_bins,
  input  logic [15:0]  st_hist_cw,
  input  logic [4:0]   st_hist_t,
  input  logic         st_hist_valid,

  // burst log
  input  logic         log_armed,
  input  logic         log_full,
  input  logic [8:0]   log_entry_count,
  input  logic [15:0]  log_lost_count,
  output logic         log_read,
  output logic [7:0]   log_read_entry,
  input  logic [63:0]  log_read_data
);

  localparam logic [9:0] HIST0 = 10'h040;

  // REQUEST
  logic request_sync;

  sync_2ff u_request_sync (
    .clk (dsp_clk),
    .d   (read_request),
    .q   (request_sync)
  );

  // Only a request that rises after dsp_ready has risen is served. The AHB
  // side answers ERROR to a read that dsp_ready's fall cuts and drops its
  // request, so a request raised before or during a reset of this domain is
  // never served after it.
  logic request_armed;
  logic fetch;           // status words are taken, or the SRAM is read
  logic log_wait;        // SRAM data arrives
  logic loaded;          // the word has settled, the acknowledge rises next
  logic start;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      request_armed <= 1'b0;
    end else if (!request_sync && dsp_ready) begin
      request_armed <= 1'b1;
    end
  end

  assign start = dsp_srst_n & dsp_ready & request_sync & request_armed & ~read_acknowledge
               & ~fetch & ~log_wait & ~loaded;

  // ADDRESS
  logic [9:0] address;

  always_ff @(posedge dsp_clk) begin
    if (start) begin
      address <= read_address;
    end
  end

  // SEQUENCE
  logic is_log;

  assign is_log = address[9];

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      fetch    <= 1'b0;
      log_wait <= 1'b0;
      loaded   <= 1'b0;
    end else begin
      fetch    <= start;
      log_wait <= fetch & is_log;
      loaded   <= (fetch & ~is_log) | log_wait;
    end
  end

  assign log_read       = fetch & is_log;
  assign log_read_entry = address[8:1];

  // Not reset: it falls only once the request is low, also during a reset,
  // so a word that is already acknowledged stays valid for the AHB side.
  always_ff @(posedge dsp_clk) begin
    if (!request_sync) begin
      read_acknowledge <= 1'b0;
    end else if (loaded && dsp_srst_n) begin
      read_acknowledge <= 1'b1;
    end
  end

  // WORD SELECT
  logic [31:0]  status_word;
  logic [31:0]  log_word;
  logic [181:0] next_word;

  always_comb begin
    case (address[2:0])
      3'd0:    status_word = {28'd0, log_full, log_armed, st_framing, st_loaded};
      3'd1:    status_word = st_cfg_beat;
      3'd2:    status_word = st_beat_count;
      3'd3:    status_word = st_cw_count;
      3'd4:    status_word = st_cw_dropped;
      3'd5:    status_word = {log_lost_count, 7'd0, log_entry_count};
      3'd6:    status_word = st_erased_count;
      default: status_word = 32'd0;
    endcase
  end

  assign log_word = address[0] ? log_read_data[63:32] : log_read_data[31:0];

  always_comb begin
    if (log_wait) begin
      next_word = {150'd0, log_word};
    end else if (address == HIST0) begin
      next_word = {st_hist_valid, st_hist_t, st_hist_cw, st_hist_bins};
    end else begin
      next_word = {150'd0, status_word};
    end
  end

  // HELD WORD
  // The reset clears the word only once the request is low, as it does the
  // acknowledge.
  logic load_word;
  logic word_clk;

  assign load_word = dsp_srst_n & ((fetch & ~is_log) | log_wait);

  clock_gate u_word_gate (
    .clk         (dsp_clk),
    .enable      (load_word | (~dsp_srst_n & ~request_sync)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= dsp_srst_n ? next_word : '0;
  end

endmodule

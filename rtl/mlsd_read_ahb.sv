// AHB end of the read crossing, with the read word and the histogram copy.
module mlsd_read_ahb (
  input  logic         ahb_clk,
  input  logic         ahb_srst_n,
  input  logic         scan_en,

  // from the slave
  input  logic         fetch,              // a read waits for its word
  input  logic [9:0]   fetch_address,
  input  logic         cancel,             // the read ends with ERROR
  input  logic         dsp_ready,          // synchronized, no reset
  input  logic         handshake_allowed,
  output logic         done,               // the word is taken at this edge
  output logic [31:0]  read_data,
  output logic [181:0] hist_copy,

  // crossing to the dsp side
  output logic         read_request,
  output logic [9:0]   read_address,
  input  logic         read_acknowledge,   // dsp_clk level
  input  logic [181:0] read_word           // dsp_clk, held while the acknowledge is high
);

  localparam logic [9:0] HIST0 = 10'h040;

  // HANDSHAKE
  // A new request waits until the acknowledge of the last one is low, which
  // also covers a handshake cut short by a reset of either domain.
  logic acknowledge_sync;
  logic start;

  sync_2ff u_acknowledge_sync (
    .clk (ahb_clk),
    .d   (read_acknowledge),
    .q   (acknowledge_sync)
  );

  assign start = ahb_srst_n & fetch & ~cancel & dsp_ready & handshake_allowed
               & ~read_request & ~acknowledge_sync;
  assign done  = ahb_srst_n & read_request & acknowledge_sync;

  always_ff @(posedge ahb_clk) begin
    if (!ahb_srst_n) begin
      read_request <= 1'b0;
    end else if (done || cancel) begin
      read_request <= 1'b0;
    end else if (start) begin
      read_request <= 1'b1;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (start) begin
      read_address <= fetch_address;
    end
  end

  // READ WORD
  logic hist_read;
  logic data_clk;
  logic hist_clk;

  assign hist_read = read_address == HIST0;

  clock_gate u_data_gate (
    .clk         (ahb_clk),
    .enable      (done & ~hist_read),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= read_word[31:0];
  end

  // HISTOGRAM COPY
  clock_gate u_hist_gate (
    .clk         (ahb_clk),
    .enable      ((done & hist_read) | ~ahb_srst_n),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    hist_copy <= ahb_srst_n ? read_word : '0;
  end

endmodule

// Dsp end of the configuration crossing and the dsp-ready level.
module mlsd_cfg_load #(
  parameter int WIDTH = 125
) (
  input  logic             dsp_clk,
  input  logic             dsp_srst_n,
  input  logic             scan_en,

  // crossing from the AHB side
  input  logic             cfg_request,       // ahb_clk level
  input  logic [WIDTH-1:0] commit_copy,       // ahb_clk, held while the request is high
  output logic             cfg_acknowledge,
  output logic             dsp_ready,

  // datapath
  input  logic             cfg_load_ready,
  output logic             cfg_load,
  output logic [WIDTH-1:0] cfg_word
);

  // REQUEST
  logic request_sync;

  sync_2ff u_request_sync (
    .clk (dsp_clk),
    .d   (cfg_request),
    .q   (request_sync)
  );

  // Only a request that rises after dsp_ready has risen is taken. The AHB
  // side sees dsp_ready fall at every reset of this domain and drops its
  // request, so a request raised before or during the reset, which
  // request_sync can still show low in the first cycles after it, neither
  // arms this side nor is loaded, and the copy is loaded once, when the AHB
  // side sends it again.
  logic request_armed;
  logic pending;
  logic take;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      request_armed <= 1'b0;
    end else if (!request_sync && dsp_ready) begin
      request_armed <= 1'b1;
    end
  end

  assign take = dsp_srst_n & dsp_ready & request_sync & request_armed & ~cfg_acknowledge & ~pending
              & cfg_load_ready;

  // LOADED CONFIGURATION
  // The commit copy is stable while the synchronized request is high, so it
  // is taken whole in one edge.
  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (dsp_clk),
    .enable      (take | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_word <= dsp_srst_n ? commit_copy : '0;
  end

  // LOAD PULSE
  // cfg_load_ready is checked again in the cycle of the pulse, because the
  // datapath can withdraw it at the edge where the word is taken. The word
  // then waits here, already on the outputs.
  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end else if (cfg_load_ready) begin
      pending <= 1'b0;
    end
  end

  assign cfg_load = pending & cfg_load_ready;

  // ACKNOWLEDGE
  // Not reset: it falls only once the request is low, also during a reset,
  // so the AHB side never sees a handshake close that it did not end.
  always_ff @(posedge dsp_clk) begin
    if (!request_sync) begin
      cfg_acknowledge <= 1'b0;
    end else if (cfg_load) begin
      cfg_acknowledge <= 1'b1;
    end
  end

  // DSP READY
  // Rises 8 cycles after the reset ends, long enough for the AHB side to
  // sample every dsp reset.
  logic [2:0] ready_count;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      ready_count <= 3'd0;
      dsp_ready   <= 1'b0;
    end else begin
      if (!dsp_ready) begin
        ready_count <= ready_count + 3'd1;
      end
      if (ready_count == 3'd7) begin
        dsp_ready <= 1'b1;
      end
    end
  end

endmodule

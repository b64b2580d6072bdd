// Beat hold, tile windows and the beat sideband that runs beside the tiles.
module mlsd_feeder
  import mlsd_pkg::*;
(
  input  logic                  dsp_clk,
  input  logic                  dsp_srst_n,
  input  logic                  scan_en,

  // accepted beat
  input  logic                  beat_valid,
  input  logic [191:0]          beat_sample,
  input  logic [63:0]           beat_dfe,
  input  logic [31:0]           beat_number,
  input  logic [6:0]            beat_mod85,
  input  logic                  beat_cw_lock,
  input  logic [6:0]            beat_cw_beat,
  input  logic [4:0]            beat_cw_offset,
  input  logic                  beat_bank,
  input  logic                  beat_log_arm,
  input  logic [3:0]            beat_burst_len,
  input  logic [1:0]            beat_shift,
  input  logic [4:0]            beat_erase_max,

  // tile windows
  output logic [7:0]            win_valid,
  output logic [7:0]            win_bank,
  output logic [8*6*WINDOW-1:0] win_sample,
  output logic [63:0]           win_dfe,

  // sideband, in step with det_valid
  output logic                  side_valid,
  output logic [31:0]           side_number,
  output logic [6:0]            side_mod85,
  output logic                  side_cw_lock,
  output logic [6:0]            side_cw_beat,
  output logic [4:0]            side_cw_offset,
  output logic                  side_log_arm,
  output logic [3:0]            side_burst_len,
  output logic [1:0]            side_shift,
  output logic [4:0]            side_erase_max
);

  localparam int SIDE_WIDTH  = 64;
  localparam int EDGE_BITS   = 6 * OVERLAP;
  localparam int STREAM_BITS = 192 + 2 * EDGE_BITS;    // previous tail, current beat, next head
  localparam int COLUMN_BITS = 6 * (8 + 2 * OVERLAP);
  localparam int WINDOW_BITS = 6 * WINDOW;

  logic [SIDE_WIDTH-1:0] beat_side;

  assign beat_side = {beat_number, beat_mod85, beat_cw_lock, beat_cw_beat, beat_cw_offset,
                      beat_log_arm, beat_burst_len, beat_shift, beat_erase_max};

  // BEAT HOLD

  logic                  holding;
  logic [191:0]          held_sample;
  logic [EDGE_BITS-1:0]  held_tail;        // last samples of the beat before the held one
  logic [63:0]           held_dfe;
  logic                  held_bank;
  logic [SIDE_WIDTH-1:0] held_side;
  logic                  hold_clk;

  clock_gate u_hold_gate (
    .clk         (dsp_clk),
    .enable      (beat_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The held samples are cleared so that the first beat after a reset sees
  // zeros as its previous beat.
  always_ff @(posedge hold_clk) begin
    if (!dsp_srst_n) begin
      holding     <= 1'b0;
      held_sample <= '0;
      held_tail   <= '0;
    end else begin
      holding     <= 1'b1;
      held_sample <= beat_sample;
      held_tail   <= held_sample[191 -: EDGE_BITS];
    end
  end

  always_ff @(posedge hold_clk) begin
    held_dfe  <= beat_dfe;
    held_bank <= beat_bank;
    held_side <= beat_side;
  end

  // LAUNCH REGISTER

  logic                   launch_next;
  logic                   launch_valid;
  logic [STREAM_BITS-1:0] launch_stream;
  logic [63:0]            launch_dfe;
  logic                   launch_bank;
  logic [SIDE_WIDTH-1:0]  launch_side;
  logic                   launch_clk;

  assign launch_next = beat_valid & holding;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) launch_valid <= 1'b0;
    else             launch_valid <= launch_next;
  end

  clock_gate u_launch_gate (
    .clk         (dsp_clk),
    .enable      (launch_next | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_stream <= {beat_sample[EDGE_BITS-1:0], held_sample, held_tail};
    launch_dfe    <= held_dfe;
    launch_bank   <= held_bank;
    launch_side   <= held_side;
  end

  // COLUMN REGISTERS

  // Column c feeds tiles 2c and 2c+1 and holds stream positions 8c-OVERLAP to
  // 8c+7+OVERLAP.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic                   column_valid;
    logic [COLUMN_BITS-1:0] column_sample;
    logic [15:0]            column_dfe;
    logic                   column_bank;
    logic                   column_clk;

    always_ff @(posedge dsp_clk) begin
      if (!dsp_srst_n) column_valid <= 1'b0;
      else             column_valid <= launch_valid;
    end

    clock_gate u_column_gate (
      .clk         (dsp_clk),
      .enable      (launch_valid | ~dsp_srst_n),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_sample <= launch_stream[48*c +: COLUMN_BITS];
      column_dfe    <= launch_dfe[16*c +: 16];
      column_bank   <= launch_bank;
    end

    for (genvar k = 0; k < 2; k++) begin : g_tile
      localparam int TILE = 2 * c + k;

      assign win_valid[TILE]                             = column_valid;
      assign win_bank[TILE]                              = column_bank;
      assign win_sample[WINDOW_BITS*TILE +: WINDOW_BITS] = column_sample[24*k +: WINDOW_BITS];
      assign win_dfe[8*TILE +: 8]                        = column_dfe[8*k +: 8];
    end
  end

  // SIDEBAND DELAY

  // One stage stands for the column register, the rest for the tile.
  logic [SIDE_WIDTH-1:0] side_data;

  mlsd_feeder_delay #(
    .WIDTH (SIDE_WIDTH),
    .DEPTH (TILE_LATENCY + 1)
  ) u_side_delay (
    .dsp_clk    (dsp_clk),
    .dsp_srst_n (dsp_srst_n),
    .scan_en    (scan_en),
    .in_valid   (launch_valid),
    .in_data    (launch_side),
    .out_valid  (side_valid),
    .out_data   (side_data)
  );

  assign {side_number, side_mod85, side_cw_lock, side_cw_beat, side_cw_offset,
          side_log_arm, side_burst_len, side_shift, side_erase_max} = side_data;

endmodule

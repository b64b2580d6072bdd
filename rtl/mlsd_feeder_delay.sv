// Valid-gated delay line for the beat sideband.
module mlsd_feeder_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1                 // at least 1
) (
  input  logic             dsp_clk,
  input  logic             dsp_srst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             valid [DEPTH+1];
  logic [WIDTH-1:0] data  [DEPTH+1];

  assign valid[0] = in_valid;
  assign data[0]  = in_data;

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic             stage_clk;
    logic             stage_valid;
    logic [WIDTH-1:0] stage_data;

    always_ff @(posedge dsp_clk) begin
      if (!dsp_srst_n) stage_valid <= 1'b0;
      else             stage_valid <= valid[k];
    end

    clock_gate u_stage_gate (
      .clk         (dsp_clk),
      .enable      (valid[k] | ~dsp_srst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= data[k];
    end

    assign valid[k+1] = stage_valid;
    assign data[k+1]  = stage_data;
  end

  assign out_valid = valid[DEPTH];
  assign out_data  = data[DEPTH];

endmodule

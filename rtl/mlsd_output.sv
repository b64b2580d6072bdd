// Output registers of the fec_ ports at the east edge.
module mlsd_output (
  input  logic         dsp_clk,
  input  logic         dsp_srst_n,
  input  logic         scan_en,

  input  logic         out_valid,
  input  logic         out_strobe,
  input  logic [6:0]   out_beat,
  input  logic [63:0]  out_bits,
  input  logic [255:0] out_rel,
  input  logic [63:0]  out_erase,

  output logic         fec_valid,
  output logic         fec_strobe,
  output logic [6:0]   fec_beat,
  output logic [63:0]  fec_data,
  output logic [255:0] fec_rel,
  output logic [63:0]  fec_erase
);

  // VALID AND STROBE

  always_ff @(posedge dsp_clk) begin
    fec_valid  <= dsp_srst_n & out_valid;
    fec_strobe <= dsp_srst_n & out_valid & out_strobe;
  end

  // ERASURE FLAGS
  // Loaded on a valid beat and once more after it, to return to 0.

  logic clk_erase;

  clock_gate u_gate_erase (
    .clk         (dsp_clk),
    .enable      (out_valid | fec_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_erase)
  );

  always_ff @(posedge clk_erase) begin
    if (!dsp_srst_n || !out_valid) begin
      fec_erase <= 64'd0;
    end else begin
      fec_erase <= out_erase;
    end
  end

  // BEAT, DATA AND RELIABILITIES
  // These hold while fec_valid is low and are left undefined by a reset.

  logic clk_data;

  clock_gate u_gate_data (
    .clk         (dsp_clk),
    .enable      (out_valid | ~dsp_srst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_data) begin
    fec_beat <= out_beat;
    fec_data <= out_bits;
    fec_rel  <= out_rel;
  end

endmodule

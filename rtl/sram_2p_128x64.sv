// Two-port 128x64 SRAM wrapper around the kit register file.
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Both ports run on one clock and every write covers the whole word, so the
  // mask is tied high. Enables and mask bits are active high.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (wr_addr),
    .raddr_in  (rd_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .rdata_out (rd_data)
  );

endmodule

// Single-port 256 x 64 SRAM for the burst log.
module sram_1p_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data      // one cycle after a read
);

  // Chip enable and write enable of the macro are both active high
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule

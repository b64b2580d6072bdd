// Configuration input registers and the two level banks of the tile.
module mlsd_tile_levels (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_write,
  input  logic              cfg_bank,
  input  logic [111:0]      cfg_level,
  output logic [1:0][111:0] bank_levels
);

  logic         write_q;
  logic         bank_q;
  logic [111:0] level_q;
  logic         input_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cfg_write;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (cfg_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    bank_q  <= cfg_bank;
    level_q <= cfg_level;
  end

  // BANKS
  // The banks have no reset, because every bank is written before a window uses it.
  // They hold the levels inverted. The kit flops have only an inverted output, so the
  // copy from level_q then needs no inverter.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         bank_clk;
    logic [111:0] level_bank_q;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (write_q && (bank_q == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      level_bank_q <= ~level_q;
    end

    assign bank_levels[b] = ~level_bank_q;
  end

endmodule

// Branch metrics of one sample against the sixteen levels of a bank.
module mlsd_tile_branch (
  input  logic [5:0]   sample,       // two's complement
  input  logic [111:0] levels,       // L[p][c] in [7i+6:7i], i = 4p + c
  output logic [111:0] magnitude,    // |sample - L[p][c]| - negative[i], same order
  output logic [15:0]  negative      // sample below L[p][c]
);

  // A negative difference is complemented here and its +1 is left to the carry input
  // of the add in the next step, which saves an incrementer per metric.
  for (genvar i = 0; i < 16; i++) begin : g_level
    logic [7:0] difference;

    assign difference = {{2{sample[5]}}, sample} - {levels[7*i+6], levels[7*i +: 7]};
    assign negative[i] = difference[7];
    assign magnitude[7*i +: 7] = difference[6:0] ^ {7{difference[7]}};
  end

endmodule

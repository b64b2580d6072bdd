// Two-flop synchronizer for levels that cross from another clock domain.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // These flops have no reset on purpose. The output keeps tracking the other
  // domain's level while this domain is in reset, so it is true the moment
  // the reset ends.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule

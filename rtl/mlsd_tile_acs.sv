// Add-compare-select of one trellis step on modulo-512 path metrics.
module mlsd_tile_acs (
  input  logic [35:0]  metrics_in,    // state i in [9i+8:9i]
  input  logic [111:0] branch,        // from state i to state s in [7k+6:7k], k = 4i + s
  input  logic [15:0]  branch_carry,  // adds 1 to branch metric k
  output logic [35:0]  metrics_out    // state s in [9s+8:9s]
);

  // The sign of the 9-bit difference orders two metrics, because candidates spread by less than 256.
  function automatic logic below(input logic [8:0] left, input logic [8:0] right);
    return $signed(left - right) < 0;
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_state
    logic [8:0] candidate [4];
    logic [8:0] lower;
    logic [8:0] upper;

    // CANDIDATES
    for (genvar i = 0; i < 4; i++) begin : g_candidate
      assign candidate[i] = metrics_in[9*i +: 9] + {2'b00, branch[7*(4*i+s) +: 7]} + {8'd0, branch_carry[4*i+s]};
    end

    // COMPARE TREE
    assign lower = below(candidate[1], candidate[0]) ? candidate[1] : candidate[0];
    assign upper = below(candidate[3], candidate[2]) ? candidate[3] : candidate[2];

    assign metrics_out[9*s +: 9] = below(upper, lower) ? upper : lower;
  end

endmodule

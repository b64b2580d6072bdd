// Scan shift testbench: a flush and a load and unload through every chain of a netlist.

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int FLUSH = 64;          // 0011 repeated, then a single one among zeros
  localparam int PAUSE = 8;           // cycles with the clock stopped, every chain loaded

  logic [19:0] chains [CHAINS];       // length [19:4], inversion [0]
  int          checked [CHAINS];
  int          mismatched [CHAINS];
  int          unknown [CHAINS];
  int          first_miss [CHAINS];
  int unsigned seed;

  function automatic logic stream_bit(int chain, int cycle);
    logic [31:0] mix;

    if (cycle < 32) begin
      return cycle[1];
    end
    if (cycle < FLUSH) begin
      return cycle == 48;
    end
    mix = seed ^ (cycle * 32'h9e3779b1) ^ ((chain + 1) * 32'h85ebca77);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    mix = mix * 32'h297a2d39;
    mix = mix ^ (mix >> 15);
    return mix[7];
  endfunction

  initial begin
    int longest;
    int cycles;
    int length;
    logic expected;

    clock = 1'b0;
    scan_in = '0;
    seed = $urandom;
    $readmemh("chains.hex", chains);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chains[chain]) || chains[chain][19:4] == 0) begin
        $fatal(1, "scan chain %0d: no length in chains.hex", chain);
      end
      if (chains[chain][19:4] > longest) begin
        longest = chains[chain][19:4];
      end
      checked[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
      first_miss[chain] = -1;
    end
    cycles = FLUSH + 2 * longest;

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #4ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chains[chain][19:4];
        if (cycle >= length) begin
          expected = stream_bit(chain, cycle - length) ^ chains[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatched[chain]++;
          end
          if (scan_out[chain] !== expected && first_miss[chain] < 0) begin
            first_miss[chain] = cycle;
          end
        end
      end
      #1ns clock = 1'b1;
      #5ns clock = 1'b0;
      if (cycle == FLUSH + longest - 1) begin
        #(PAUSE * 10ns);
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: checked %0d mismatched %0d unknown %0d first_miss %0d",
               chain, checked[chain], mismatched[chain], unknown[chain], first_miss[chain]);
    end
    $display("scan shift done after %0d cycles", cycles);
    $finish;
  end

endmodule

module scan_shift_tile_tb;

  logic       clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  mlsd_tile dut (
    .dsp_clk    (clock),
    .dsp_rst_n  (1'b1),
    .win_valid  (1'b0),
    .win_bank   (1'b0),
    .win_sample ('0),
    .win_dfe    ('0),
    .cfg_write  (1'b0),
    .cfg_bank   (1'b0),
    .cfg_level  ('0),
    .det_valid  (),
    .det_result (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

module scan_shift_top_tb;

  logic        clock;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  scan_shift_driver #(.CHAINS(37)) driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clock ports carry the shift clock, and scan_mode holds the
  // internal resets at the reset ports.
  pam4_mlsd dut (
    .dsp_clk       (clock),
    .dsp_rst_n     (1'b1),
    .ahb_clk       (clock),
    .ahb_rst_n     (1'b1),
    .eq_valid      (1'b0),
    .eq_sample     ('0),
    .eq_dfe        ('0),
    .cw_lock       (1'b0),
    .cw_beat       ('0),
    .cw_offset     ('0),
    .fec_valid     (),
    .fec_strobe    (),
    .fec_beat      (),
    .fec_data      (),
    .fec_rel       (),
    .fec_erase     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule

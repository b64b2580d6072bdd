// Reset testbench: control outputs known from the start of reset, with every flop starting unknown.

`timescale 1ns/1ps

module reset_x_monitor #(
  parameter string NAME = "output"
) (
  input logic clock,
  input logic enable,                 // checks from this cycle on
  input logic value,
  input logic expect_low,             // the specification requires 0 in this cycle
  input logic done
);

  int cycle = 0;
  int first = -1;
  int last = -1;
  int checked = 0;
  int unknown = 0;
  int first_unknown = -1;
  int wrong = 0;
  int first_wrong = -1;
  int high = 0;
  logic at_start;

  // Before the first clock edge, to show that the output starts unknown
  initial begin
    #0.25ns at_start = value;
  end

  // Sampled mid-cycle, long after the flops have switched
  always @(negedge clock) begin
    cycle++;
    if (enable && !done) begin
      if (first < 0) begin
        first = cycle;
      end
      last = cycle;
      checked++;
      if ($isunknown(value)) begin
        unknown++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
        end
      end else if (expect_low && value) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = cycle;
        end
      end
      if (value === 1'b1) begin
        high++;
      end
    end
  end

  function automatic void report();
    $display("reset_x %s: cycles %0d to %0d checked %0d unknown %0d first_unknown %0d wrong %0d first_wrong %0d high %0d start %b",
             NAME, first, last, checked, unknown, first_unknown, wrong, first_wrong, high, at_start);
  endfunction

endmodule

module reset_x_tile_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 50;
  localparam int BURST_CYCLES = 24;   // an idle cycle after every five windows

  logic         dsp_clk = 1'b0;
  logic         dsp_rst_n = 1'b1;
  logic         win_valid = 1'b0;
  logic         win_bank = 1'b0;
  logic [95:0]  win_sample = '0;
  logic [7:0]   win_dfe = '0;
  logic         cfg_write = 1'b0;
  logic         cfg_bank = 1'b0;
  logic [111:0] cfg_level = '0;
  logic         det_valid;
  logic [43:0]  det_result;
  logic [3:0]   scan_out;
  logic         sampled = 1'b0;
  logic         busy = 1'b0;
  logic         done = 1'b0;
  int           offered = 0;

  always #0.5ns dsp_clk = ~dsp_clk;

  mlsd_tile dut (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_rst_n),
    .win_valid  (win_valid),
    .win_bank   (win_bank),
    .win_sample (win_sample),
    .win_dfe    (win_dfe),
    .cfg_write  (cfg_write),
    .cfg_bank   (cfg_bank),
    .cfg_level  (cfg_level),
    .det_valid  (det_valid),
    .det_result (det_result),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  // det_valid is low from the first cycle after the reset is sampled until a window is offered
  reset_x_monitor #(.NAME("det_valid")) det_valid_monitor (
    .clock      (dsp_clk),
    .enable     (sampled),
    .value      (det_valid),
    .expect_low (!busy),
    .done       (done)
  );

  initial begin
    @(posedge dsp_clk);
    sampled <= 1'b1;
  end

  initial begin
    // RESET
    #0.2ns dsp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge dsp_clk);
    #0.3ns dsp_rst_n = 1'b1;

    // IDLE
    repeat (IDLE_CYCLES) @(posedge dsp_clk);

    // LEVELS INTO BOTH BANKS
    for (int bank = 0; bank < 2; bank++) begin
      #0.1ns;
      cfg_write = 1'b1;
      cfg_bank = bank[0];
      for (int word = 0; word < 4; word++) begin
        cfg_level[word * 28 +: 28] = $urandom;
      end
      @(posedge dsp_clk);
    end
    #0.1ns cfg_write = 1'b0;
    repeat (4) @(posedge dsp_clk);

    // BURST
    busy = 1'b1;
    for (int window = 0; window < BURST_CYCLES; window++) begin
      #0.1ns;
      win_valid = (window % 6) != 5;
      offered += win_valid;
      win_bank = 1'b0;
      for (int word = 0; word < 3; word++) begin
        win_sample[word * 32 +: 32] = $urandom;
      end
      win_dfe = $urandom;
      @(posedge dsp_clk);
    end
    #0.1ns win_valid = 1'b0;
    repeat (40) @(posedge dsp_clk);

    done = 1'b1;
    det_valid_monitor.report();
    $display("reset_x offered %0d windows", offered);
    $display("reset_x done at %0t", $time);
    $finish;
  end

endmodule

module reset_x_top_tb;

  localparam int BURST_CYCLES = 28;   // an idle cycle after every five beats

  logic         dsp_clk = 1'b0;
  logic         ahb_clk = 1'b0;
  logic         dsp_rst_n = 1'b1;
  logic         ahb_rst_n = 1'b1;
  logic         eq_valid = 1'b0;
  logic [191:0] eq_sample = '0;
  logic [63:0]  eq_dfe = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         fec_valid;
  logic         fec_strobe;
  logic [36:0]  scan_out;
  logic         dsp_sampled = 1'b0;
  logic         ahb_sampled = 1'b0;
  logic         selected = 1'b0;      // the data phase belongs to this slave
  logic         accepted = 1'b0;
  logic         done = 1'b0;
  logic [31:0]  status;
  logic         response;
  int           offered = 0;

  always #0.5ns dsp_clk = ~dsp_clk;
  always #1.25ns ahb_clk = ~ahb_clk;

  // Single slave on the bus. A data phase of no slave, and the bus in reset, is ready.
  assign ahb_hready = selected ? ahb_hreadyout : 1'b1;

  always @(posedge ahb_clk) begin
    if (ahb_hready === 1'b1) begin
      selected <= ahb_hsel & ahb_htrans[1];
    end
  end

  pam4_mlsd dut (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .eq_valid      (eq_valid),
    .eq_sample     (eq_sample),
    .eq_dfe        (eq_dfe),
    .cw_lock       (1'b0),
    .cw_beat       (7'd0),
    .cw_offset     (5'd0),
    .fec_valid     (fec_valid),
    .fec_strobe    (fec_strobe),
    .fec_beat      (),
    .fec_data      (),
    .fec_rel       (),
    .fec_erase     (),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );

  // MONITORS
  // Checked from the first cycle after each domain's first clock edge in reset. fec_valid and
  // fec_strobe stay low until the first beat is accepted, and ahb_hreadyout while the AHB reset
  // port is low.
  reset_x_monitor #(.NAME("fec_valid")) fec_valid_monitor (
    .clock      (dsp_clk),
    .enable     (dsp_sampled),
    .value      (fec_valid),
    .expect_low (!accepted),
    .done       (done)
  );

  reset_x_monitor #(.NAME("fec_strobe")) fec_strobe_monitor (
    .clock      (dsp_clk),
    .enable     (dsp_sampled),
    .value      (fec_strobe),
    .expect_low (1'b1),
    .done       (done)
  );

  reset_x_monitor #(.NAME("ahb_hreadyout")) hreadyout_monitor (
    .clock      (ahb_clk),
    .enable     (ahb_sampled),
    .value      (ahb_hreadyout),
    .expect_low (!ahb_rst_n),
    .done       (done)
  );

  reset_x_monitor #(.NAME("ahb_hresp")) hresp_monitor (
    .clock      (ahb_clk),
    .enable     (ahb_sampled),
    .value      (ahb_hresp),
    .expect_low (!ahb_rst_n),
    .done       (done)
  );

  initial begin
    @(posedge dsp_clk);
    dsp_sampled <= 1'b1;
  end

  initial begin
    @(posedge ahb_clk);
    ahb_sampled <= 1'b1;
  end

  // AHB-LITE TRANSFERS
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    #0.2ns;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge ahb_clk); while (ahb_hready !== 1'b1);
    #0.2ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge ahb_clk); while (ahb_hready !== 1'b1);
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  initial begin
    int reads;

    // RESET
    // Both ports fall before the first clock edge, so that the synchronizers see the
    // asynchronous assertion, and rise together 20 ns later.
    #0.2ns;
    dsp_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    #20.1ns;
    dsp_rst_n = 1'b1;
    ahb_rst_n = 1'b1;

    // IDLE
    repeat (50) @(posedge dsp_clk);

    // CONFIGURATION: ENABLE, COMMIT, WAIT FOR LOADED
    @(posedge ahb_clk);
    transfer(1'b1, 12'h040, 32'h1, status, response);
    transfer(1'b1, 12'h04c, 32'h1, status, response);
    reads = 0;
    status = '0;
    while (status[0] !== 1'b1 && reads < 50) begin
      transfer(1'b0, 12'h080, 32'h0, status, response);
      reads++;
    end
    $display("reset_x STATUS read %0d times, last %h", reads, status);

    // BURST
    @(posedge dsp_clk);
    for (int beat = 0; beat < BURST_CYCLES; beat++) begin
      #0.1ns;
      eq_valid = (beat % 6) != 5;
      offered += eq_valid;
      for (int word = 0; word < 6; word++) begin
        eq_sample[word * 32 +: 32] = $urandom;
      end
      eq_dfe = {$urandom, $urandom};
      if (eq_valid) begin
        accepted = 1'b1;
      end
      @(posedge dsp_clk);
    end
    #0.1ns eq_valid = 1'b0;
    repeat (60) @(posedge dsp_clk);

    done = 1'b1;
    fec_valid_monitor.report();
    fec_strobe_monitor.report();
    hreadyout_monitor.report();
    hresp_monitor.report();
    $display("reset_x offered %0d beats", offered);
    $display("reset_x done at %0t", $time);
    $finish;
  end

endmodule

// Staging registers, commit copy and the AHB end of the configuration crossing.
module mlsd_cfg_regs #(
  parameter int WIDTH = 125
) (
  input  logic             ahb_clk,
  input  logic             ahb_srst_n,
  input  logic             scan_en,

  // register writes from the slave
  input  logic             write,
  input  logic [4:0]       write_address,     // word address 0x00 to 0x13
  input  logic [6:0]       write_data,
  output logic [WIDTH-1:0] staging,
  output logic             busy,

  // state of the dsp domain
  input  logic             dsp_ready,         // synchronized, no reset
  input  logic             handshake_allowed,

  // crossing to the dsp side
  output logic             cfg_request,
  output logic [WIDTH-1:0] commit_copy,
  input  logic             cfg_acknowledge    // dsp_clk level
);

  localparam logic [4:0] CTRL   = 5'h10;
  localparam logic [4:0] BURST  = 5'h11;
  localparam logic [4:0] ERASE  = 5'h12;
  localparam logic [4:0] COMMIT = 5'h13;

  // STAGING REGISTERS
  // Layout: [111:0] levels, [112] enable, [113] log arm, [117:114] burst
  // length, [119:118] shift, [124:120] erasure limit.
  logic             staging_write;
  logic [WIDTH-1:0] staging_next;
  logic             staging_clk;

  assign staging_write = write & (write_address != COMMIT);

  // Levels are written through constant selects, because Yosys turns a
  // variable select on the left into a part-select with a negative base,
  // which Verilator reads wrongly.
  always_comb begin
    staging_next = staging;
    for (int level = 0; level < 16; level++) begin
      if (write_address == 5'(level)) begin
        staging_next[7 * level +: 7] = write_data[6:0];
      end
    end
    case (write_address)
      CTRL:    staging_next[113:112] = write_data[1:0];
      BURST:   staging_next[119:114] = write_data[5:0];
      ERASE:   staging_next[124:120] = write_data[4:0];
      default: ;
    endcase
  end

  clock_gate u_staging_gate (
    .clk         (ahb_clk),
    .enable      (staging_write | ~ahb_srst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= ahb_srst_n ? staging_next : '0;
  end

  // HANDSHAKE STATE
  logic acknowledge_sync;

  sync_2ff u_acknowledge_sync (
    .clk (ahb_clk),
    .d   (cfg_acknowledge),
    .q   (acknowledge_sync)
  );

  logic idle;
  logic commit_write;
  logic commit_held;
  logic send;
  logic copy_valid;
  logic copy;
  logic start;

  assign idle         = ~cfg_request & ~acknowledge_sync & handshake_allowed;
  assign commit_write = write & (write_address == COMMIT) & write_data[0];
  assign copy         = ahb_srst_n & (commit_write | commit_held) & idle;
  assign start        = send & idle & dsp_ready & ~commit_held & ~commit_write;

  // A commit written while a handshake is open waits here, and copies the
  // staging registers only once the handshake has closed.
  always_ff @(posedge ahb_clk) begin
    if (!ahb_srst_n) begin
      commit_held <= 1'b0;
    end else if (copy) begin
      commit_held <= 1'b0;
    end else if (commit_write) begin
      commit_held <= 1'b1;
    end
  end

  // A commit copy that the dsp domain may have lost in its reset is sent
  // again once DSP_READY rises.
  always_ff @(posedge ahb_clk) begin
    if (!ahb_srst_n) begin
      send <= 1'b0;
    end else if (copy || (!dsp_ready && copy_valid)) begin
      send <= 1'b1;
    end else if (start) begin
      send <= 1'b0;
    end
  end

  // An entry of the dsp domain into reset ends the handshake at once
  always_ff @(posedge ahb_clk) begin
    if (!ahb_srst_n) begin
      cfg_request <= 1'b0;
    end else if (acknowledge_sync || !dsp_ready) begin
      cfg_request <= 1'b0;
    end else if (start) begin
      cfg_request <= 1'b1;
    end
  end

  assign busy = commit_held | send | cfg_request | acknowledge_sync;

  // COMMIT COPY
  // Reset only while the dsp domain is in reset too, so that a later dsp
  // reset alone loads the last commit written.
  logic copy_reset;
  logic copy_clk;

  assign copy_reset = ~ahb_srst_n & ~dsp_ready;

  always_ff @(posedge ahb_clk) begin
    if (copy_reset) begin
      copy_valid <= 1'b0;
    end else if (copy) begin
      copy_valid <= 1'b1;
    end
  end

  clock_gate u_copy_gate (
    .clk         (ahb_clk),
    .enable      (copy | copy_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    commit_copy <= copy_reset ? '0 : staging;
  end

endmodule

// Burst log: entry arbitration, holding register and counters around the log SRAM.
module mlsd_log (
  input  logic        dsp_clk,
  input  logic        dsp_srst_n,
  input  logic        scan_en,

  // entries from the burst tracker
  input  logic        log_valid,
  input  logic [31:0] log_beat,
  input  logic [31:0] log_mask,
  input  logic        log_arm,

  // reads from the status read path
  input  logic        read_en,
  input  logic [7:0]  read_entry,
  output logic [63:0] read_data,       // the cycle after read_en

  // status
  output logic        armed,
  output logic        full,
  output logic [8:0]  entry_count,
  output logic [15:0] lost_count
);

  localparam logic [8:0] DEPTH = 9'd256;

  logic        hold_valid;
  logic [63:0] hold_entry;

  // ARMING
  // An arm drops a held entry of the previous run and restarts both counts,
  // so this cycle's entry is written at index 0.
  logic        entry_valid;
  logic        hold_live;
  logic [8:0]  written;
  logic [15:0] lost_base;

  assign entry_valid = log_valid & (armed | log_arm);
  assign hold_live   = hold_valid & ~log_arm;
  assign written     = log_arm ? 9'd0 : entry_count;
  assign lost_base   = log_arm ? 16'd0 : lost_count;

  // ARBITRATION
  // A read always takes the SRAM. The holding register is written first in a
  // cycle without a read, which keeps the entries in order.
  logic room;
  logic accept;
  logic lost;
  logic write_hold;
  logic write_new;
  logic load_hold;

  assign room       = (written + {8'd0, hold_live}) != DEPTH;
  assign accept     = entry_valid & room & ~(read_en & hold_live);
  assign lost       = entry_valid & ~accept;
  assign write_hold = ~read_en & hold_live;
  assign write_new  = ~read_en & ~hold_live & accept;
  assign load_hold  = accept & (read_en | hold_live);

  // SRAM
  // An entry is {mask, beat}: the beat number in [31:0] and the mask in [63:32].
  logic        sram_en;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wr_data;

  assign sram_write   = write_hold | write_new;
  assign sram_en      = read_en | sram_write;
  assign sram_addr    = read_en ? read_entry : written[7:0];
  assign sram_wr_data = write_hold ? hold_entry : {log_mask, log_beat};

  sram_1p_256x64 u_sram (
    .clk     (dsp_clk),
    .en      (sram_en),
    .wr_en   (sram_write),
    .addr    (sram_addr),
    .wr_data (sram_wr_data),
    .rd_data (read_data)
  );

  // HOLDING REGISTER
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (dsp_clk),
    .enable      (load_hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_entry <= {log_mask, log_beat};
  end

  // COUNTERS
  always_ff @(posedge dsp_clk) begin
    if (!dsp_srst_n) begin
      armed       <= 1'b0;
      hold_valid  <= 1'b0;
      entry_count <= 9'd0;
      lost_count  <= 16'd0;
    end else begin
      armed       <= armed | log_arm;
      hold_valid  <= (hold_live & read_en) | load_hold;
      entry_count <= written + {8'd0, sram_write};
      if (lost && lost_base != 16'hffff) begin
        lost_count <= lost_base + 16'd1;
      end else begin
        lost_count <= lost_base;
      end
    end
  end

  assign full = entry_count == DEPTH;

endmodule

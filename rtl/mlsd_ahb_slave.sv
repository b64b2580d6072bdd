// AHB-Lite slave: address phase, transfer sequencing, responses and read data.
module mlsd_ahb_slave #(
  parameter int WIDTH = 125
) (
  input  logic             ahb_clk,
  input  logic             ahb_srst_n,

  // bus
  input  logic             ahb_hsel,
  input  logic [11:2]      ahb_haddr,
  input  logic             ahb_htrans_seq,     // htrans[1]: NONSEQ or SEQ
  input  logic             ahb_hwrite,
  input  logic [6:0]       ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,

  // configuration registers
  output logic             cfg_write,
  output logic [4:0]       cfg_write_address,
  output logic [6:0]       cfg_write_data,
  input  logic [WIDTH-1:0] staging,
  input  logic             busy,

  // read crossing
  output logic             fetch,
  output logic [9:0]       fetch_address,
  output logic             cancel,
  input  logic             done,
  input  logic [31:0]      read_data,
  input  logic [181:0]     hist_copy,

  // both crossings
  input  logic             dsp_ready,          // synchronized, no reset
  output logic             handshake_allowed
);

  // ADDRESS PHASE
  // A transfer accepted while the internal reset is still active is held
  // here and served once it ends, so the capture wins over the reset and
  // the address has no reset at all. The reset clears pending at its edges
  // with ahb_hready low, except at the first one after a capture: that is
  // the captured transfer's own wait state. So a transfer taken at one of
  // the reset's last two edges, once ahb_rst_n has risen, is kept, and a
  // data phase open earlier in the reset is abandoned. The exception reads
  // only the last edge's ahb_hready, so pending is known from the reset's
  // second edge on, also from an unknown power-up state.
  logic       pending;
  logic       ready_before;        // ahb_hready at the last edge
  logic [9:0] address;
  logic       write;

  always_ff @(posedge ahb_clk) begin
    if (ahb_hready) begin
      pending <= ahb_hsel & ahb_htrans_seq;
    end else if (!ahb_srst_n && !ready_before) begin
      pending <= 1'b0;
    end
    ready_before <= ahb_hready;
    if (ahb_hready && ahb_hsel && ahb_htrans_seq) begin
      address <= ahb_haddr[11:2];
      write   <= ahb_hwrite;
    end
  end

  // DECODE
  logic is_config;
  logic is_status;
  logic is_hist0;
  logic is_hist;
  logic is_log;
  logic crossing;

  assign is_config = address[9:5] == 5'h00 && (address[4] == 1'b0 || address[3:2] == 2'b00);
  assign is_status = address[9:3] == 7'h04 && address[2:0] <= 3'd6;
  assign is_hist0  = address == 10'h040;
  assign is_hist   = address[9:4] == 6'h04 && address[3:0] <= 4'h8;
  assign is_log    = address[9];
  assign crossing  = is_status | is_hist0 | is_log;

  // TRANSFER SEQUENCE
  typedef enum logic [1:0] {
    ST_NEW,        // first cycle of a data phase
    ST_WAIT,       // a dsp-side read waits for its word
    ST_DONE,       // the word is here
    ST_ERROR       // second cycle of an ERROR response
  } state_t;

  state_t state;
  state_t state_next;
  logic   active;
  logic   ready_out;
  logic   error_out;

  assign active = pending & ahb_srst_n;

  always_comb begin
    state_next = state;
    ready_out  = 1'b1;
    error_out  = 1'b0;
    fetch      = 1'b0;
    cancel     = 1'b0;
    cfg_write  = 1'b0;
    if (active) begin
      case (state)
        ST_NEW: begin
          if (crossing && !dsp_ready) begin
            ready_out  = 1'b0;
            error_out  = 1'b1;
            state_next = ST_ERROR;
          end else if (crossing && !write) begin
            ready_out  = 1'b0;
            state_next = ST_WAIT;
          end else begin
            cfg_write  = write & is_config;
          end
        end
        ST_WAIT: begin
          ready_out = 1'b0;
          if (done) begin
            state_next = ST_DONE;
          end else if (!dsp_ready) begin
            error_out  = 1'b1;
            cancel     = 1'b1;
            state_next = ST_ERROR;
          end else begin
            fetch = 1'b1;
          end
        end
        ST_DONE: begin
          state_next = ST_NEW;
        end
        default: begin
          error_out  = 1'b1;
          state_next = ST_NEW;
        end
      endcase
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (!ahb_srst_n) begin
      state <= ST_NEW;
    end else begin
      state <= state_next;
    end
  end

  assign ahb_hreadyout = ahb_srst_n & ready_out;
  assign ahb_hresp     = error_out;

  assign cfg_write_address = address[4:0];
  assign cfg_write_data    = ahb_hwdata;
  assign fetch_address     = address;

  // HANDSHAKE HOLD-OFF
  // No handshake starts in the first 4 cycles after the reset, so that the
  // acknowledge of a request cut short by the reset has arrived.
  logic [2:0] holdoff;

  always_ff @(posedge ahb_clk) begin
    if (!ahb_srst_n) begin
      holdoff <= 3'd0;
    end else if (!holdoff[2]) begin
      holdoff <= holdoff + 3'd1;
    end
  end

  assign handshake_allowed = holdoff[2];

  // READ DATA
  logic [9:0] hist_low;
  logic [9:0] hist_high;

  assign hist_low  = hist_copy[20 * address[2:0] +: 10];
  assign hist_high = hist_copy[20 * address[2:0] + 10 +: 10];

  always_comb begin
    ahb_hrdata = 32'd0;
    if (address[9:4] == 6'h00) begin
      ahb_hrdata[6:0] = staging[7 * address[3:0] +: 7];
    end else if (address == 10'h010) begin
      ahb_hrdata[1:0] = staging[113:112];
    end else if (address == 10'h011) begin
      ahb_hrdata[5:0] = staging[119:114];
    end else if (address == 10'h012) begin
      ahb_hrdata[4:0] = staging[124:120];
    end else if (address == 10'h013) begin
      ahb_hrdata[1:0] = {dsp_ready, busy};
    end else if (is_hist && address[3] == 1'b0) begin
      ahb_hrdata = {6'd0, hist_high, 6'd0, hist_low};
    end else if (is_hist) begin
      ahb_hrdata = {hist_copy[181], 10'd0, hist_copy[180:160]};
    end else if (is_status || is_log) begin
      ahb_hrdata = read_data;
    end
  end

endmodule

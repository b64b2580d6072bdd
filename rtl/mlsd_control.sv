// Control: AHB-Lite registers, both ends of the clock-domain crossings and the burst log.
module mlsd_control (
  input  logic         dsp_clk,
  input  logic         dsp_srst_n,
  input  logic         ahb_clk,
  input  logic         ahb_srst_n,
  input  logic         scan_en,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // configuration
  output logic         cfg_load,
  output logic [111:0] cfg_levels,
  output logic         cfg_enable,
  output logic         cfg_log_arm,
  output logic [3:0]   cfg_burst_len,
  output logic [1:0]   cfg_shift,
  output logic [4:0]   cfg_erase_max,
  input  logic         cfg_load_ready,

  // status
  input  logic         st_loaded,
  input  logic         st_framing,
  input  logic [31:0]  st_cfg_beat,
  input  logic [31:0]  st_beat_count,
  input  logic [31:0]  st_cw_count,
  input  logic [31:0]  st_erased_count,
  input  logic [31:0]  st_cw_dropped,
  input  logic [159:0] st_hist_bins,
  input  logic [15:0]  st_hist_cw,
  input  logic [4:0]   st_hist_t,
  input  logic         st_hist_valid,

  // burst log
  input  logic         log_valid,
  input  logic [31:0]  log_beat,
  input  logic [31:0]  log_mask,
  input  logic         log_arm
);

  localparam int WIDTH = 125;

  // Every access is a word access, and burst and protection are ignored
  logic unused_bus;

  assign unused_bus = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata[31:7]};

  // AHB SIDE
  logic             dsp_ready;
  logic             dsp_ready_sync;
  logic             handshake_allowed;
  logic             cfg_write;
  logic [4:0]       cfg_write_address;
  logic [6:0]       cfg_write_data;
  logic [WIDTH-1:0] staging;
  logic             busy;
  logic             fetch;
  logic [9:0]       fetch_address;
  logic             cancel;
  logic             done;
  logic [31:0]      read_data;
  logic [181:0]     hist_copy;

  sync_2ff u_ready_sync (
    .clk (ahb_clk),
    .d   (dsp_ready),
    .q   (dsp_ready_sync)
  );

  mlsd_ahb_slave #(
    .WIDTH (WIDTH)
  ) u_ahb_slave (
    .ahb_clk           (ahb_clk),
    .ahb_srst_n        (ahb_srst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:2]),
    .ahb_htrans_seq    (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata[6:0]),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .cfg_write         (cfg_write),
    .cfg_write_address (cfg_write_address),
    .cfg_write_data    (cfg_write_data),
    .staging           (staging),
    .busy              (busy),
    .fetch             (fetch),
    .fetch_address     (fetch_address),
    .cancel            (cancel),
    .done              (done),
    .read_data         (read_data),
    .hist_copy         (hist_copy),
    .dsp_ready         (dsp_ready_sync),
    .handshake_allowed (handshake_allowed)
  );

  // CONFIGURATION CROSSING
  logic             cfg_request;
  logic [WIDTH-1:0] commit_copy;
  logic             cfg_acknowledge;
  logic [WIDTH-1:0] cfg_word;

  mlsd_cfg_regs #(
    .WIDTH (WIDTH)
  ) u_cfg_regs (
    .ahb_clk           (ahb_clk),
    .ahb_srst_n        (ahb_srst_n),
    .scan_en           (scan_en),
    .write             (cfg_write),
    .write_address     (cfg_write_address),
    .write_data        (cfg_write_data),
    .staging           (staging),
    .busy              (busy),
    .dsp_ready         (dsp_ready_sync),
    .handshake_allowed (handshake_allowed),
    .cfg_request       (cfg_request),
    .commit_copy       (commit_copy),
    .cfg_acknowledge   (cfg_acknowledge)
  );

  mlsd_cfg_load #(
    .WIDTH (WIDTH)
  ) u_cfg_load (
    .dsp_clk         (dsp_clk),
    .dsp_srst_n      (dsp_srst_n),
    .scan_en         (scan_en),
    .cfg_request     (cfg_request),
    .commit_copy     (commit_copy),
    .cfg_acknowledge (cfg_acknowledge),
    .dsp_ready       (dsp_ready),
    .cfg_load_ready  (cfg_load_ready),
    .cfg_load        (cfg_load),
    .cfg_word        (cfg_word)
  );

  assign cfg_levels    = cfg_word[111:0];
  assign cfg_enable    = cfg_word[112];
  assign cfg_log_arm   = cfg_word[113];
  assign cfg_burst_len = cfg_word[117:114];
  assign cfg_shift     = cfg_word[119:118];
  assign cfg_erase_max = cfg_word[124:120];

  // READ CROSSING
  logic         read_request;
  logic [9:0]   read_address;
  logic         read_acknowledge;
  logic [181:0] read_word;

  mlsd_read_ahb u_read_ahb (
    .ahb_clk           (ahb_clk),
    .ahb_srst_n        (ahb_srst_n),
    .scan_en           (scan_en),
    .fetch             (fetch),
    .fetch_address     (fetch_address),
    .cancel            (cancel),
    .dsp_ready         (dsp_ready_sync),
    .handshake_allowed (handshake_allowed),
    .done              (done),
    .read_data         (read_data),
    .hist_copy         (hist_copy),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_acknowledge  (read_acknowledge),
    .read_word         (read_word)
  );

  logic        log_armed;
  logic        log_full;
  logic [8:0]  log_entry_count;
  logic [15:0] log_lost_count;
  logic        log_read;
  logic [7:0]  log_read_entry;
  logic [63:0] log_read_data;

  mlsd_read_dsp u_read_dsp (
    .dsp_clk          (dsp_clk),
    .dsp_srst_n       (dsp_srst_n),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_acknowledge (read_acknowledge),
    .read_word        (read_word),
    .dsp_ready        (dsp_ready),
    .st_loaded        (st_loaded),
    .st_framing       (st_framing),
    .st_cfg_beat      (st_cfg_beat),
    .st_beat_count    (st_beat_count),
    .st_cw_count      (st_cw_count),
    .st_erased_count  (st_erased_count),
    .st_cw_dropped    (st_cw_dropped),
    .st_hist_bins     (st_hist_bins),
    .st_hist_cw       (st_hist_cw),
    .st_hist_t        (st_hist_t),
    .st_hist_valid    (st_hist_valid),
    .log_armed        (log_armed),
    .log_full         (log_full),
    .log_entry_count  (log_entry_count),
    .log_lost_count   (log_lost_count),
    .log_read         (log_read),
    .log_read_entry   (log_read_entry),
    .log_read_data    (log_read_data)
  );

  // BURST LOG
  mlsd_log u_log (
    .dsp_clk     (dsp_clk),
    .dsp_srst_n  (dsp_srst_n),
    .scan_en     (scan_en),
    .log_valid   (log_valid),
    .log_beat    (log_beat),
    .log_mask    (log_mask),
    .log_arm     (log_arm),
    .read_en     (log_read),
    .read_entry  (log_read_entry),
    .read_data   (log_read_data),
    .armed       (log_armed),
    .full        (log_full),
    .entry_count (log_entry_count),
    .lost_count  (log_lost_count)
  );

endmodule

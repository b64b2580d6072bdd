// Top level of the PAM4 soft-output sequence detector.
module pam4_mlsd
  import mlsd_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,
  input  logic         ahb_clk,
  input  logic         ahb_rst_n,

  // equalizer and FEC
  input  logic         eq_valid,
  input  logic [191:0] eq_sample,
  input  logic [63:0]  eq_dfe,
  input  logic         cw_lock,
  input  logic [6:0]   cw_beat,
  input  logic [4:0]   cw_offset,
  output logic         fec_valid,
  output logic         fec_strobe,
  output logic [6:0]   fec_beat,
  output logic [63:0]  fec_data,
  output logic [255:0] fec_rel,
  output logic [63:0]  fec_erase,

  // AHB-Lite slave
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

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]  scan_in,          // [36:32] stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]  scan_out
);

  // RESETS

  logic dsp_srst_n;
  logic ahb_srst_n;

  reset_sync u_dsp_reset_sync (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (dsp_srst_n)
  );

  reset_sync u_ahb_reset_sync (
    .clk       (ahb_clk),
    .rst_in_n  (ahb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ahb_srst_n)
  );

  // CONTROL

  logic         cfg_load;
  logic [111:0] cfg_levels;
  logic         cfg_enable;
  logic         cfg_log_arm;
  logic [3:0]   cfg_burst_len;
  logic [1:0]   cfg_shift;
  logic [4:0]   cfg_erase_max;
  logic         cfg_load_ready;

  logic         st_loaded;
  logic         st_framing;
  logic [31:0]  st_cfg_beat;
  logic [31:0]  st_beat_count;
  logic [31:0]  st_cw_count;
  logic [31:0]  st_erased_count;
  logic [31:0]  st_cw_dropped;
  logic [159:0] st_hist_bins;
  logic [15:0]  st_hist_cw;
  logic [4:0]   st_hist_t;
  logic         st_hist_valid;

  logic         log_valid;
  logic [31:0]  log_beat;
  logic [31:0]  log_mask;
  logic         log_arm;

  mlsd_control u_control (
    .dsp_clk        (dsp_clk),
    .dsp_srst_n     (dsp_srst_n),
    .ahb_clk        (ahb_clk),
    .ahb_srst_n     (ahb_srst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .cfg_load       (cfg_load),
    .cfg_levels     (cfg_levels),
    .cfg_enable     (cfg_enable),
    .cfg_log_arm    (cfg_log_arm),
    .cfg_burst_len  (cfg_burst_len),
    .cfg_shift      (cfg_shift),
    .cfg_erase_max  (cfg_erase_max),
    .cfg_load_ready (cfg_load_ready),
    .st_loaded      (st_loaded),
    .st_framing     (st_framing),
    .st_cfg_beat    (st_cfg_beat),
    .st_beat_count  (st_beat_count),
    .st_cw_count    (st_cw_count),
    .st_erased_count (st_erased_count),
    .st_cw_dropped  (st_cw_dropped),
    .st_hist_bins   (st_hist_bins),
    .st_hist_cw     (st_hist_cw),
    .st_hist_t      (st_hist_t),
    .st_hist_valid  (st_hist_valid),
    .log_valid      (log_valid),
    .log_beat       (log_beat),
    .log_mask       (log_mask),
    .log_arm        (log_arm)
  );

  // INPUT STAGE

  logic         beat_valid;
  logic [191:0] beat_sample;
  logic [63:0]  beat_dfe;
  logic [31:0]  beat_number;
  logic [6:0]   beat_mod85;
  logic         beat_cw_lock;
  logic [6:0]   beat_cw_beat;
  logic [4:0]   beat_cw_offset;
  logic         beat_bank;
  logic         beat_log_arm;
  logic [3:0]   beat_burst_len;
  logic [1:0]   beat_shift;
  logic [4:0]   beat_erase_max;

  logic         tile_cfg_write;
  logic         tile_cfg_bank;
  logic [111:0] tile_cfg_level;

  mlsd_input u_input (
    .dsp_clk        (dsp_clk),
    .dsp_srst_n     (dsp_srst_n),
    .scan_en        (scan_en),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .eq_dfe         (eq_dfe),
    .cw_lock        (cw_lock),
    .cw_beat        (cw_beat),
    .cw_offset      (cw_offset),
    .cfg_load       (cfg_load),
    .cfg_levels     (cfg_levels),
    .cfg_enable     (cfg_enable),
    .cfg_log_arm    (cfg_log_arm),
    .cfg_burst_len  (cfg_burst_len),
    .cfg_shift      (cfg_shift),
    .cfg_erase_max  (cfg_erase_max),
    .cfg_load_ready (cfg_load_ready),
    .st_loaded      (st_loaded),
    .st_cfg_beat    (st_cfg_beat),
    .st_beat_count  (st_beat_count),
    .beat_valid     (beat_valid),
    .beat_sample    (beat_sample),
    .beat_dfe       (beat_dfe),
    .beat_number    (beat_number),
    .beat_mod85     (beat_mod85),
    .beat_cw_lock   (beat_cw_lock),
    .beat_cw_beat   (beat_cw_beat),
    .beat_cw_offset (beat_cw_offset),
    .beat_bank      (beat_bank),
    .beat_log_arm   (beat_log_arm),
    .beat_burst_len (beat_burst_len),
    .beat_shift     (beat_shift),
    .beat_erase_max (beat_erase_max),
    .tile_cfg_write (tile_cfg_write),
    .tile_cfg_bank  (tile_cfg_bank),
    .tile_cfg_level (tile_cfg_level)
  );

  // FEEDER

  logic [7:0]            win_valid;
  logic [7:0]            win_bank;
  logic [8*6*WINDOW-1:0] win_sample;
  logic [63:0]           win_dfe;

  logic                  side_valid;
  logic [31:0]           side_number;
  logic [6:0]            side_mod85;
  logic                  side_cw_lock;
  logic [6:0]            side_cw_beat;
  logic [4:0]            side_cw_offset;
  logic                  side_log_arm;
  logic [3:0]            side_burst_len;
  logic [1:0]            side_shift;
  logic [4:0]            side_erase_max;

  mlsd_feeder u_feeder (
    .dsp_clk        (dsp_clk),
    .dsp_srst_n     (dsp_srst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_sample    (beat_sample),
    .beat_dfe       (beat_dfe),
    .beat_number    (beat_number),
    .beat_mod85     (beat_mod85),
    .beat_cw_lock   (beat_cw_lock),
    .beat_cw_beat   (beat_cw_beat),
    .beat_cw_offset (beat_cw_offset),
    .beat_bank      (beat_bank),
    .beat_log_arm   (beat_log_arm),
    .beat_burst_len (beat_burst_len),
    .beat_shift     (beat_shift),
    .beat_erase_max (beat_erase_max),
    .win_valid      (win_valid),
    .win_bank       (win_bank),
    .win_sample     (win_sample),
    .win_dfe        (win_dfe),
    .side_valid     (side_valid),
    .side_number    (side_number),
    .side_mod85     (side_mod85),
    .side_cw_lock   (side_cw_lock),
    .side_cw_beat   (side_cw_beat),
    .side_cw_offset (side_cw_offset),
    .side_log_arm   (side_log_arm),
    .side_burst_len (side_burst_len),
    .side_shift     (side_shift),
    .side_erase_max (side_erase_max)
  );

  // TILES

  logic [7:0]   det_valid;
  logic [351:0] det_result;

  mlsd_tile u_tile_0 (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_srst_n),
    .win_valid  (win_valid[0]),
    .win_bank   (win_bank[0]),
    .win_sample (win_sample[0*6*WINDOW +: 6*WINDOW]),
    .win_dfe    (win_dfe[7:0]),
    .cfg_write  (tile_cfg_write),
    .cfg_bank   (tile_cfg_bank),
    .cfg_level  (tile_cfg_level),
    .det_valid  (det_valid[0]),
    .det_result (det_result[43:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  mlsd_tile u_tile_1 (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_srst_n),
    .win_valid  (win_valid[1]),
    .win_bank   (win_bank[1]),
    .win_sample (win_sample[1*6*WINDOW +: 6*WINDOW]),
    .win_dfe    (win_dfe[15:8]),
    .cfg_write  (tile_cfg_write),
    .cfg_bank   (tile_cfg_bank),
    .cfg_level  (tile_cfg_level),
    .det_valid  (det_valid[1]),
    .det_result (det_result[87:44]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  mlsd_tile u_tile_2 (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_srst_n),
    .win_valid  (win_valid[2]),
    .win_bank   (win_bank[2]),
    .win_sample (win_sample[2*6*WINDOW +: 6*WINDOW]),
    .win_dfe    (win_dfe[23:16]),
    .cfg_write  (tile_cfg_write),
    .cfg_bank   (tile_cfg_bank),
    .cfg_level  (tile_cfg_level),
    .det_valid  (det_valid[2]),
    .det_result (det_result[131:88]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  mlsd_tile u_tile_3 (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_srst_n),
    .win_valid  (win_valid[3]),
    .win_bank   (win_bank[3]),
    .win_sample (win_sample[3*6*WINDOW +: 6*WINDOW]),
    .win_dfe    (win_dfe[31:24]),
    .cfg_write  (tile_cfg_write),
    .cfg_bank   (tile_cfg_bank),
    .cfg_level  (tile_cfg_level),
    .det_valid  (det_valid[3]),
    .det_result (det_result[175:132]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  mlsd_tile u_tile_4 (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_srst_n),
    .win_valid  (win_valid[4]),
    .win_bank   (win_bank[4]),
    .win_sample (win_sample[4*6*WINDOW +: 6*WINDOW]),
    .win_dfe    (win_dfe[39:32]),
    .cfg_write  (tile_cfg_write),
    .cfg_bank   (tile_cfg_bank),
    .cfg_level  (tile_cfg_level),
    .det_valid  (det_valid[4]),
    .det_result (det_result[219:176]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  mlsd_tile u_tile_5 (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_srst_n),
    .win_valid  (win_valid[5]),
    .win_bank   (win_bank[5]),
    .win_sample (win_sample[5*6*WINDOW +: 6*WINDOW]),
    .win_dfe    (win_dfe[47:40]),
    .cfg_write  (tile_cfg_write),
    .cfg_bank   (tile_cfg_bank),
    .cfg_level  (tile_cfg_level),
    .det_valid  (det_valid[5]),
    .det_result (det_result[263:220]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  mlsd_tile u_tile_6 (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_srst_n),
    .win_valid  (win_valid[6]),
    .win_bank   (win_bank[6]),
    .win_sample (win_sample[6*6*WINDOW +: 6*WINDOW]),
    .win_dfe    (win_dfe[55:48]),
    .cfg_write  (tile_cfg_write),
    .cfg_bank   (tile_cfg_bank),
    .cfg_level  (tile_cfg_level),
    .det_valid  (det_valid[6]),
    .det_result (det_result[307:264]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  mlsd_tile u_tile_7 (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_srst_n),
    .win_valid  (win_valid[7]),
    .win_bank   (win_bank[7]),
    .win_sample (win_sample[7*6*WINDOW +: 6*WINDOW]),
    .win_dfe    (win_dfe[63:56]),
    .cfg_write  (tile_cfg_write),
    .cfg_bank   (tile_cfg_bank),
    .cfg_level  (tile_cfg_level),
    .det_valid  (det_valid[7]),
    .det_result (det_result[351:308]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // BURST MARKING

  logic         mk_valid;
  logic [63:0]  mk_bits;
  logic [255:0] mk_rel;
  logic [6:0]   mk_beat;
  logic         mk_cw_lock;
  logic [6:0]   mk_cw_beat;
  logic [4:0]   mk_cw_offset;
  logic [4:0]   mk_erase_max;

  mlsd_burst u_burst (
    .dsp_clk        (dsp_clk),
    .dsp_srst_n     (dsp_srst_n),
    .scan_en        (scan_en),
    .det_valid      (det_valid),
    .det_result     (det_result),
    .side_valid     (side_valid),
    .side_number    (side_number),
    .side_mod85     (side_mod85),
    .side_cw_lock   (side_cw_lock),
    .side_cw_beat   (side_cw_beat),
    .side_cw_offset (side_cw_offset),
    .side_log_arm   (side_log_arm),
    .side_burst_len (side_burst_len),
    .side_shift     (side_shift),
    .side_erase_max (side_erase_max),
    .mk_valid       (mk_valid),
    .mk_bits        (mk_bits),
    .mk_rel         (mk_rel),
    .mk_beat        (mk_beat),
    .mk_cw_lock     (mk_cw_lock),
    .mk_cw_beat     (mk_cw_beat),
    .mk_cw_offset   (mk_cw_offset),
    .mk_erase_max   (mk_erase_max),
    .log_valid      (log_valid),
    .log_beat       (log_beat),
    .log_mask       (log_mask),
    .log_arm        (log_arm)
  );

  // DATAPATH B

  logic         rec_write;
  logic         rec_pass;
  logic         rec_first;
  logic         rec_last;
  logic         rec_rewind;
  logic [6:0]   rec_beat;
  logic [63:0]  rec_bits;
  logic [255:0] rec_rel;

  logic         hist_done;
  logic [159:0] hist_bins;
  logic [4:0]   hist_erase_max;
  logic         thr_valid;
  logic [4:0]   thr_t;
  logic [4:0]   thr_erased;

  logic         out_valid;
  logic         out_strobe;
  logic [6:0]   out_beat;
  logic [63:0]  out_bits;
  logic [255:0] out_rel;
  logic [63:0]  out_erase;

  mlsd_realign u_realign (
    .dsp_clk        (dsp_clk),
    .dsp_srst_n     (dsp_srst_n),
    .scan_en        (scan_en),
    .mk_valid       (mk_valid),
    .mk_bits        (mk_bits),
    .mk_rel         (mk_rel),
    .mk_beat        (mk_beat),
    .mk_cw_lock     (mk_cw_lock),
    .mk_cw_beat     (mk_cw_beat),
    .mk_cw_offset   (mk_cw_offset),
    .mk_erase_max   (mk_erase_max),
    .rec_write      (rec_write),
    .rec_pass       (rec_pass),
    .rec_first      (rec_first),
    .rec_last       (rec_last),
    .rec_rewind     (rec_rewind),
    .rec_beat       (rec_beat),
    .rec_bits       (rec_bits),
    .rec_rel        (rec_rel),
    .hist_done      (hist_done),
    .hist_bins      (hist_bins),
    .hist_erase_max (hist_erase_max),
    .thr_valid      (thr_valid),
    .thr_t          (thr_t),
    .thr_erased     (thr_erased),
    .st_framing     (st_framing),
    .st_cw_count    (st_cw_count),
    .st_erased_count (st_erased_count),
    .st_cw_dropped  (st_cw_dropped),
    .st_hist_bins   (st_hist_bins),
    .st_hist_cw     (st_hist_cw),
    .st_hist_t      (st_hist_t),
    .st_hist_valid  (st_hist_valid)
  );

  mlsd_threshold u_threshold (
    .dsp_clk        (dsp_clk),
    .dsp_srst_n     (dsp_srst_n),
    .scan_en        (scan_en),
    .hist_done      (hist_done),
    .hist_bins      (hist_bins),
    .hist_erase_max (hist_erase_max),
    .thr_valid      (thr_valid),
    .thr_t          (thr_t),
    .thr_erased     (thr_erased)
  );

  mlsd_cwbuf u_cwbuf (
    .dsp_clk    (dsp_clk),
    .dsp_srst_n (dsp_srst_n),
    .scan_en    (scan_en),
    .rec_write  (rec_write),
    .rec_pass   (rec_pass),
    .rec_first  (rec_first),
    .rec_last   (rec_last),
    .rec_rewind (rec_rewind),
    .rec_beat   (rec_beat),
    .rec_bits   (rec_bits),
    .rec_rel    (rec_rel),
    .thr_t      (thr_t),
    .out_valid  (out_valid),
    .out_strobe (out_strobe),
    .out_beat   (out_beat),
    .out_bits   (out_bits),
    .out_rel    (out_rel),
    .out_erase  (out_erase)
  );

  mlsd_output u_output (
    .dsp_clk    (dsp_clk),
    .dsp_srst_n (dsp_srst_n),
    .scan_en    (scan_en),
    .out_valid  (out_valid),
    .out_strobe (out_strobe),
    .out_beat   (out_beat),
    .out_bits   (out_bits),
    .out_rel    (out_rel),
    .out_erase  (out_erase),
    .fec_valid  (fec_valid),
    .fec_strobe (fec_strobe),
    .fec_beat   (fec_beat),
    .fec_data   (fec_data),
    .fec_rel    (fec_rel),
    .fec_erase  (fec_erase)
  );

  // SCAN

  // The top's own chains are stitched after synthesis, so their ports stay open here.
  assign scan_out[36:32] = 5'd0;

endmodule

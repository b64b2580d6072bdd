`timescale 1ns / 1ps

module pam4_mlsd_tb;

  // PIPELINE CONSTANTS
  // Cycles are counted by the rising edge that starts them. Beat n is on the eq_ ports in
  // cycle a(n), and a record is written in cycle a(n + 2) + K_W.
  localparam int K_W = 23;                 // eq_ ports of beat n + 2 to the buffer write
  localparam int K_R = 7;                  // pass-through write to the fec_ ports
  localparam int X_EXIT = 7;               // codeword's last write to its first output beat

  // LATENCY BOUNDS
  // The requirements' bounds. +latency_limit and +exit_limit lower them, only to see the
  // check fail.
  localparam int LATENCY_LIMIT = 34;       // eq_ ports of beat n to the write of its last record
  localparam int EXIT_LIMIT = 8;           // codeword's last write to its first output beat

  // AIMED READS
  // A dsp-side read takes its word in the dsp cycle that starts READ_FETCH dsp edges after its
  // request edge, the REQUEST_EDGE-th AHB edge after the one that samples its address phase. A
  // request edge in the window around a dsp edge can be taken on either of two edges, so no
  // read is aimed there. The window follows the layout's clock insertion delays, and
  // +window_before_ns and +window_after_ns set it for another layout. The other two count from
  // the cycle in which a beat is on the eq_ ports to the edge of the event it causes.
  localparam int REQUEST_EDGE = 2;
  localparam int READ_FETCH = 3;
  localparam real WINDOW_BEFORE = 0.13;    // ns before a dsp edge, 1.0 GHz layouts
  localparam real WINDOW_AFTER = 0.08;     // ns after it
  localparam int SNAPSHOT_DELAY = K_W + 6; // beat m + 86 to the snapshot of codeword m
  localparam int ENTRY_DELAY = 20;         // beat n + 1 to the log entry of beat n

  // BENCH LIMITS
  localparam int MAX_BEATS = 8192;
  localparam int MAX_EXPECT = 8192;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_GROUPS = 64;
  localparam int MAX_LOG = 2048;
  localparam int MAX_SNAPSHOTS = 128;
  localparam int MAX_STATUS = 64;
  localparam int MAX_HOLDS = 16;
  localparam int MAX_CONFIGS = 16;
  localparam int CONFIG_WORDS = 19;
  localparam real AHB_HALF = 1.25;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int AHB_TIMEOUT = 400;
  localparam int NO_TAG = -1;

  // REGISTER MAP
  localparam logic [11:0] LEVEL0 = 12'h000;
  localparam logic [11:0] CTRL = 12'h040;
  localparam logic [11:0] BURST = 12'h044;
  localparam logic [11:0] ERASE = 12'h048;
  localparam logic [11:0] COMMIT = 12'h04C;
  localparam logic [11:0] STATUS = 12'h080;
  localparam logic [11:0] CFG_BEAT = 12'h084;
  localparam logic [11:0] BEAT_COUNT = 12'h088;
  localparam logic [11:0] CW_COUNT = 12'h08C;
  localparam logic [11:0] CW_DROPPED = 12'h090;
  localparam logic [11:0] LOG_STATUS = 12'h094;
  localparam logic [11:0] ERASED_COUNT = 12'h098;
  localparam logic [11:0] HIST0 = 12'h100;
  localparam logic [11:0] HIST_INFO = 12'h120;
  localparam logic [11:0] LOG = 12'h800;

  // VECTOR FIELDS
  localparam int CTRL_HOLD = 12;
  localparam int CTRL_SEGMENT = 13;
  localparam int CTRL_DROP = 14;
  localparam int INFO_CW = 20;
  localparam int INFO_ACQUIRE = 22;
  localparam int FLAG_TIMING = 0;
  localparam int FLAG_GRAY = 1;
  localparam int FLAG_OVERFLOW = 2;

  // PORTS
  logic          dsp_clk;
  logic          dsp_rst_n;
  logic          ahb_clk;
  logic          ahb_rst_n;
  logic          eq_valid;
  logic [191:0]  eq_sample;
  logic [63:0]   eq_dfe;
  logic          cw_lock;
  logic [6:0]    cw_beat;
  logic [4:0]    cw_offset;
  logic          fec_valid;
  logic          fec_strobe;
  logic [6:0]    fec_beat;
  logic [63:0]   fec_data;
  logic [255:0]  fec_rel;
  logic [63:0]   fec_erase;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          scan_en;
  logic          scan_mode;
  logic [36:0]   scan_in;
  logic [36:0]   scan_out;

  pam4_mlsd dut (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .eq_valid      (eq_valid),
    .eq_sample     (eq_sample),
    .eq_dfe        (eq_dfe),
    .cw_lock       (cw_lock),
    .cw_beat       (cw_beat),
    .cw_offset     (cw_offset),
    .fec_valid     (fec_valid),
    .fec_strobe    (fec_strobe),
    .fec_beat      (fec_beat),
    .fec_data      (fec_data),
    .fec_rel       (fec_rel),
    .fec_erase     (fec_erase),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The only slave on the bus, so its own ready closes the previous transfer. With shared_bus
  // set the bus has other slaves too, and its multiplexor gives this slave's ready only in the
  // slave's own data phases and 1 otherwise, also while the slave is in reset.
  bit            shared_bus;
  logic          bus_data_phase;       // this slave's data phase, as the multiplexor keeps it

  always @(posedge ahb_clk or negedge ahb_rst_n)
    if (!ahb_rst_n) bus_data_phase <= 1'b0;
    else if (ahb_hready) bus_data_phase <= ahb_hsel;

  assign ahb_hready = (shared_bus && !bus_data_phase) ? 1'b1 : ahb_hreadyout;

  // VECTORS
  string         test_name;
  bit            directed;             // the ahb_reset run's directed parts follow its own test
  bit            driver_stopped;       // the vectors' driver leaves the eq_ ports to the stream
  bit            trace;                // +trace lists every AHB transfer
  string         case_dir;             // +cases=DIR replaces tests/cases
  logic [287:0]  beat_mem [MAX_BEATS];
  logic [431:0]  expect_mem [MAX_EXPECT];
  logic [127:0]  block_mem [MAX_BLOCKS];
  logic [223:0]  status_mem [MAX_STATUS];
  logic [255:0]  hold_mem [MAX_HOLDS];
  logic [319:0]  snapshot_mem [MAX_SNAPSHOTS];
  logic [95:0]   log_mem [MAX_LOG];
  logic [31:0]   config_mem [MAX_CONFIGS * CONFIG_WORDS];
  logic [31:0]   params [64];

  int            n_beats;
  int            n_segments;
  int            n_blocks;
  int            n_log;
  int            n_snapshots;
  int            n_configs;
  int            n_status;
  int            n_holds;
  int            flags;
  int            status_group;

  // candidate groups
  int            n_groups;
  int            group_seg [MAX_GROUPS];
  int            group_first [MAX_GROUPS];
  int            group_count [MAX_GROUPS];
  int            group_base [MAX_GROUPS];
  int            group_ncand [MAX_GROUPS];
  logic [63:0]   group_mask [MAX_GROUPS];
  int            group_selected [MAX_GROUPS];
  int            group_lost [MAX_GROUPS];      // candidate that failed last, for the report
  string         group_why [MAX_GROUPS];

  // CLOCKS AND TIME
  real           dsp_period;
  longint        dsp_cycle;

  initial begin
    dsp_period = 1.0;
    if (!$value$plusargs("period_ns=%f", dsp_period)) dsp_period = 1.0;
    dsp_clk = 1'b0;
    forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
  end

  // odd phase against dsp_clk
  real           ahb_start;

  initial begin
    ahb_clk = 1'b0;
    if (!$value$plusargs("ahb_start_ns=%f", ahb_start)) ahb_start = 0.37;
    #(ahb_start);
    forever #(AHB_HALF) ahb_clk = ~ahb_clk;
  end

  realtime       dsp_rise;
  longint        dsp_rise_cycle;
  real           window_before;
  real           window_after;

  initial dsp_cycle = 0;
  always @(posedge dsp_clk) dsp_cycle <= dsp_cycle + 1;

  // The cycle that an edge starts, kept with its time
  initial begin
    dsp_rise = 0.0;
    dsp_rise_cycle = 0;
    if (!$value$plusargs("window_before_ns=%f", window_before)) window_before = WINDOW_BEFORE;
    if (!$value$plusargs("window_after_ns=%f", window_after)) window_after = WINDOW_AFTER;
  end

  always @(posedge dsp_clk) begin
    dsp_rise = $realtime;
    dsp_rise_cycle = dsp_cycle + 1;
  end

  // AHB outputs are sampled just before the rising edge
  event    ahb_sample;
  realtime ahb_rise;

  always @(negedge ahb_clk) begin
    #(AHB_HALF - 0.1);
    -> ahb_sample;
  end

  always @(posedge ahb_clk) ahb_rise = $realtime;

  // The ahb_reset run goes on with three directed parts, whose dsp_reset_request part sweeps
  // 72 resets, each followed by 200 cycles of beats, so that run is given three times the time.
  initial begin
    #(WATCHDOG_NS);
    if (directed) #(2 * WATCHDOG_NS);
    fail("watchdog: run did not finish");
  end

  // REPORTING
  event never;

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t ps (dsp cycle %0d): %s", test_name, $time, dsp_cycle, message);
    $finish;
    @(never);
  endtask

  task automatic note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endtask

  // LOADING
  task automatic load_vectors();
    int    group;
    int    last_group;

    $readmemh({case_dir, "/params.hex"}, params);
    n_beats = params[0];
    n_segments = params[1];
    n_blocks = params[3];
    n_log = params[4];
    n_snapshots = params[5];
    n_configs = params[6];
    flags = params[7];
    n_status = params[8];
    status_group = params[9];
    n_holds = params[10];
    if (n_beats <= 0 || n_beats > MAX_BEATS || params[2] > MAX_EXPECT || n_blocks > MAX_BLOCKS ||
        n_log > MAX_LOG || n_snapshots > MAX_SNAPSHOTS || n_configs > MAX_CONFIGS ||
        n_status > MAX_STATUS || n_status < 1 || n_holds > MAX_HOLDS)
      fail($sformatf("vector counts out of range in %s/params.hex", case_dir));

    $readmemh({case_dir, "/beats.hex"}, beat_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/blocks.hex"}, block_mem);
    $readmemh({case_dir, "/status.hex"}, status_mem);
    $readmemh({case_dir, "/holds.hex"}, hold_mem);
    $readmemh({case_dir, "/snapshots.hex"}, snapshot_mem);
    $readmemh({case_dir, "/log.hex"}, log_mem);
    $readmemh({case_dir, "/configs.hex"}, config_mem);

    // groups of candidates
    n_groups = 0;
    last_group = -1;
    for (int b = 0; b < n_blocks; b++) begin
      group = int'(block_mem[b][111:96]);
      if (group != last_group) begin
        if (n_groups >= MAX_GROUPS || group != n_groups) fail("blocks.hex groups out of order");
        group_seg[n_groups] = int'(block_mem[b][127:112]);
        group_first[n_groups] = int'(block_mem[b][95:80]);
        group_count[n_groups] = int'(block_mem[b][79:64]);
        group_base[n_groups] = b;
        group_ncand[n_groups] = 0;
        group_selected[n_groups] = -1;
        group_lost[n_groups] = -1;
        group_why[n_groups] = "";
        n_groups++;
        last_group = group;
      end
      group_ncand[n_groups - 1]++;
      if (group_ncand[n_groups - 1] > 64) fail("more than 64 candidates in a group");
    end
    for (int g = 0; g < n_groups; g++)
      group_mask[g] = (group_ncand[g] == 64) ? '1 : ((64'd1 << group_ncand[g]) - 1);
  endtask

  function automatic int block_tag(input int b);
    return int'(block_mem[b][63:32]);
  endfunction

  function automatic int block_offset(input int b);
    return int'(block_mem[b][31:0]);
  endfunction

  // k-th group with more than one candidate
  function automatic int switch_group(input int k);
    for (int g = 0; g < n_groups; g++)
      if (group_ncand[g] > 1) begin
        if (k == 0) return g;
        k--;
      end
    return -1;
  endfunction

  // Keeps only the candidate whose switch beat CFG_BEAT names.
  task automatic select_candidate(input int group, input int cfg_beat);
    int found;
    if (group < 0) fail("no switch candidates in the vectors");
    found = -1;
    for (int c = 0; c < group_ncand[group]; c++)
      if (block_tag(group_base[group] + c) == cfg_beat) found = c;
    if (found < 0) begin
      for (int c = 0; c < group_ncand[group]; c++)
        if (group_mask[group][c])
          note($sformatf("output so far matches a switch at beat %0d", block_tag(group_base[group] + c)));
      fail($sformatf("CFG_BEAT %0d is outside the switch window of group %0d (%0d to %0d)", cfg_beat,
                     group, block_tag(group_base[group]),
                     block_tag(group_base[group] + group_ncand[group] - 1)));
    end
    if (!group_mask[group][found])
      fail($sformatf("CFG_BEAT %0d, but the output did not match the model switched there: %s",
                     cfg_beat, group_why[group]));
    group_mask[group] = 64'd1 << found;
    group_selected[group] = found;
    note($sformatf("configuration switched at beat %0d (CFG_BEAT)", cfg_beat));
  endtask

  // AHB-LITE MASTER
  // A sequence issues its transfers back to back: the address phase of one overlaps the data
  // phase of the one before. Signals change at the falling edge and are sampled just before
  // the rising edge.
  localparam int MAX_SEQ = 32;
  bit            seq_write [MAX_SEQ];
  logic [11:0]   seq_addr [MAX_SEQ];
  logic [31:0]   seq_wdata [MAX_SEQ];
  logic [2:0]    seq_size [MAX_SEQ];
  logic [31:0]   seq_rdata [MAX_SEQ];
  bit            seq_error [MAX_SEQ];
  bit            seq_done [MAX_SEQ];
  bit            seq_in_reset [MAX_SEQ];  // address phase taken with ahb_hreadyout low
  int            seq_waits [MAX_SEQ];
  realtime       seq_start [MAX_SEQ];
  realtime       seq_end [MAX_SEQ];
  bit            seq_aborted;
  bit            ahb_busy;
  event          ahb_address_taken;

  function automatic bit zero_wait(input logic [11:0] addr);
    return addr < 12'h080 || (addr > HIST0 && addr <= HIST_INFO);
  endfunction

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h0;
    ahb_hwrite = 1'b0;
  endtask

  // 'now' presents the first address phase at once, as right after a reset release.
  task automatic ahb_sequence(input int count, input bit now = 1'b0);
    int  a;
    int  d;
    int  waits;
    bit  error_first;
    bit  ready;
    bit  resp;

    if (ahb_busy) fail("AHB sequences overlap in the bench");
    ahb_busy = 1'b1;
    seq_aborted = 1'b0;
    for (int i = 0; i < count; i++) begin
      seq_done[i] = 1'b0;
      seq_error[i] = 1'b0;
      seq_rdata[i] = 32'h0;
    end
    a = 0;
    d = -1;
    waits = 0;
    error_first = 1'b0;
    if (!now) @(negedge ahb_clk);

    // An address phase driven after this cycle's sample point would meet the edge unseen.
    if (now && $realtime - ahb_rise > 2 * AHB_HALF - 0.15) begin
      @(posedge ahb_clk);
      #(0.05);
    end
    while (a < count || d >= 0) begin
      if (a < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = seq_addr[a];
        ahb_hwrite = seq_write[a];
        ahb_hsize = seq_size[a];
        ahb_hburst = 3'b000;
        ahb_hprot = 4'b0011;
      end else begin
        ahb_idle();
      end
      if (d >= 0) ahb_hwdata = seq_wdata[d];
      @(ahb_sample);

      if (!ahb_rst_n) begin
        seq_aborted = 1'b1;
        ahb_idle();
        ahb_busy = 1'b0;
        return;
      end
      ready = ahb_hready;
      resp = ahb_hresp;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("ahb_hreadyout or ahb_hresp unknown while a transfer is open");
      if (d >= 0) begin
        if (ready) begin
          if (resp && !error_first)
            fail($sformatf("one-cycle ERROR response to 0x%03h", seq_addr[d]));
          seq_rdata[d] = ahb_hrdata;
          seq_error[d] = resp;
          seq_done[d] = 1'b1;
          seq_end[d] = $realtime;
          seq_waits[d] = waits;
          if (trace)
            note($sformatf("%s 0x%03h %s 0x%08h after %0d waits, beat %0d of segment %0d",
                           seq_write[d] ? "write" : "read ", seq_addr[d], resp ? "ERROR" : "OKAY ",
                           seq_write[d] ? seq_wdata[d] : ahb_hrdata, waits, beats_sent, segment_in));
          if (!resp && !seq_write[d] && $isunknown(ahb_hrdata))
            fail($sformatf("read of 0x%03h returned unknown data", seq_addr[d]));
          // one taken in the internal reset's last cycle ends in the first cycle after it
          if (zero_wait(seq_addr[d]) && waits != int'(seq_in_reset[d]))
            fail($sformatf("access to 0x%03h took %0d wait states, expected %0d", seq_addr[d], waits,
                           int'(seq_in_reset[d])));
          d = -1;
        end else begin
          waits++;
          error_first = resp;
          if (waits > AHB_TIMEOUT)
            fail($sformatf("no response to 0x%03h after %0d cycles", seq_addr[d], waits));
        end
      end else if (resp) begin
        fail("ERROR response with no transfer open");
      end
      if (ready && a < count) begin
        d = a;
        seq_start[a] = $realtime;
        seq_in_reset[a] = !ahb_hreadyout;
        a++;
        waits = 0;
        error_first = 1'b0;
        -> ahb_address_taken;
      end
      @(negedge ahb_clk);
    end
    ahb_idle();
    ahb_busy = 1'b0;
  endtask

  // DSP_READY TIMING
  // The rule of the interface description, under "Transfers around resets": the dsp side's
  // ready level rises at the tenth dsp_clk edge that finds dsp_rst_n high, two through the
  // reset synchronizer and eight counted, and falls at the first edge after dsp_rst_n has been
  // low. COMMIT.DSP_READY gives that level through two ahb_clk flops, so a transfer whose
  // address phase is sampled at the second ahb_clk edge after the level moved, or later, sees
  // the new level, and one sampled earlier sees the old. A transfer to a dsp-domain register,
  // HIST0 or the log ends with ERROR exactly when it sees the level low. An ahb_clk edge within
  // READY_WINDOW of a move may take either level, and where one did, either answer is accepted.
  // Every COMMIT read and every transfer to those addresses is checked, but one whose address
  // phase comes before the third ahb_clk edge after an AHB reset or that such a reset cuts,
  // and, for an ERROR, one that a dsp reset may cut. Each run must check some with the level
  // low and some with it high.
  localparam int READY_EDGES = 10;
  localparam real READY_WINDOW = 0.25;
  localparam int READY_QUIET = 3;
  localparam int READY_POLLS = 8;         // COMMIT reads back to back after a dsp reset
  // Levels are 0, 1, or READY_EITHER where the rule allows either; the simulators that run
  // the bench need not keep an X.
  localparam int READY_EITHER = -1;
  int          ready_level;       // the dsp side's ready level by the rule, either before a reset
  realtime     ready_moved;       // when it last moved
  int          ready_count;       // dsp_clk edges that found dsp_rst_n high since it was low
  bit          ready_reset_seen;  // dsp_rst_n has fallen since the last dsp_clk edge
  int          ready_meta;        // the two ahb_clk flops, either where an edge may take either level
  int          ready_sync;
  realtime     dsp_reset_fall;
  realtime     dsp_reset_rise;
  int          ahb_quiet;         // ahb_clk edges that found ahb_rst_n high, up to 8
  bit          ahb_reset_seen;    // ahb_rst_n has fallen since the last ahb_clk edge
  int          ready_checks [2];  // transfers checked, by the level they see

  // bus as sampled before each ahb_clk edge
  logic        bus_ready;
  logic        bus_resp;
  logic [31:0] bus_rdata;
  logic        bus_take;
  logic [11:0] bus_addr;
  logic        bus_write;

  // the transfer in its data phase
  bit          ready_open;
  logic [11:0] ready_addr;
  logic        ready_write;
  realtime     ready_edge;        // the edge that sampled its address phase
  int          ready_seen;        // the level it sees
  bit          ready_skip;

  initial begin
    ready_level = READY_EITHER;
    ready_moved = -1.0e6;
    ready_count = 0;
    ready_reset_seen = 1'b0;
    ready_meta = READY_EITHER;
    ready_sync = READY_EITHER;
    dsp_reset_fall = -1.0e6;
    dsp_reset_rise = -1.0e6;
    ahb_quiet = 0;
    ahb_reset_seen = 1'b0;
    ready_checks[0] = 0;
    ready_checks[1] = 0;
    ready_open = 1'b0;
  end

  function automatic bit dsp_side_address(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    return (word[9:3] == 7'h04 && word[2:0] <= 3'd6) || word == 10'h040 || word[9];
  endfunction

  function automatic string ready_times();
    return $sformatf(" (dsp_rst_n rose at %0t ps and fell at %0t ps, the ready level moved at %0t ps)",
                     dsp_reset_rise, dsp_reset_fall, ready_moved);
  endfunction

  always @(negedge dsp_rst_n) begin
    ready_reset_seen = 1'b1;
    dsp_reset_fall = $realtime;
  end

  always @(posedge dsp_rst_n) dsp_reset_rise = $realtime;

  always @(posedge dsp_clk) begin
    if (!dsp_rst_n || ready_reset_seen) begin
      if (ready_level != 0) begin
        ready_level = 0;
        ready_moved = $realtime;
      end
      ready_count = dsp_rst_n ? 1 : 0;
      ready_reset_seen = 1'b0;
    end else if (ready_level == 0 && ready_count < READY_EDGES) begin
      ready_count++;
      if (ready_count == READY_EDGES) begin
        ready_level = 1;
        ready_moved = $realtime;
      end
    end
  end

  always @(negedge ahb_rst_n) ahb_reset_seen = 1'b1;

  always @(ahb_sample) begin
    bus_ready = ahb_hready;
    bus_resp = ahb_hresp;
    bus_rdata = ahb_hrdata;
    bus_take = ahb_hready && ahb_hsel && ahb_htrans[1];
    bus_addr = ahb_haddr;
    bus_write = ahb_hwrite;
  end

  always @(posedge ahb_clk) begin : ready_monitor
    realtime edge_time;
    bit      take;
    bit      in_reset;
    edge_time = $realtime;
    in_reset = ahb_rst_n !== 1'b1 || ahb_reset_seen;
    ahb_reset_seen = 1'b0;
    if (in_reset) ahb_quiet = 0;
    else if (ahb_quiet < 8) ahb_quiet++;

    // the data phase ends
    if (in_reset) begin
      ready_open = 1'b0;
    end else if (ready_open && bus_ready) begin
      ready_open = 1'b0;
      if (!ready_skip && ready_seen != READY_EITHER) begin
        if (!ready_write && ready_addr == COMMIT && int'(bus_rdata[1]) != ready_seen)
          fail({$sformatf("COMMIT.DSP_READY reads %b in the read sampled at %0t ps, the rule gives %b",
                          bus_rdata[1], ready_edge, ready_seen[0]), ready_times()});
        if (dsp_side_address(ready_addr) && ready_seen == 0 && !bus_resp)
          fail({$sformatf("%s of 0x%03h sampled at %0t ps answered OKAY while DSP_READY reads 0 by the rule",
                          ready_write ? "write" : "read", ready_addr, ready_edge), ready_times()});
        if (dsp_side_address(ready_addr) && ready_seen == 1 && bus_resp &&
            dsp_reset_fall < ready_edge - 6 * AHB_HALF)
          fail({$sformatf("%s of 0x%03h sampled at %0t ps answered ERROR while DSP_READY reads 1 by the rule",
                          ready_write ? "write" : "read", ready_addr, ready_edge), " and no dsp reset came",
                ready_times()});
        if (ready_addr == COMMIT || dsp_side_address(ready_addr)) ready_checks[ready_seen]++;
      end
    end
    take = bus_take === 1'b1 && !in_reset;

    // the synchronizer's flops take the level
    #(READY_WINDOW);
    ready_sync = ready_meta;
    ready_meta = (ready_moved > edge_time - READY_WINDOW) ? READY_EITHER : ready_level;
    if (take) begin
      ready_open = 1'b1;
      ready_addr = bus_addr;
      ready_write = bus_write;
      ready_edge = edge_time;
      ready_seen = ready_sync;
      ready_skip = ahb_quiet < READY_QUIET;
    end
  end

  task automatic ready_verdict();
    if (ready_checks[0] == 0 || ready_checks[1] == 0)
      fail($sformatf("DSP_READY timing checked on %0d transfers seeing it low and %0d seeing it high",
                     ready_checks[0], ready_checks[1]));
    note($sformatf("DSP_READY timing checked on %0d transfers seeing it low and %0d seeing it high",
                   ready_checks[0], ready_checks[1]));
  endtask

  logic [31:0] staged_level0;

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr == LEVEL0) staged_level0 = data;
    seq_write[0] = 1'b1;
    seq_addr[0] = addr;
    seq_wdata[0] = data;
    seq_size[0] = 3'b010;
    ahb_sequence(1);
    if (seq_aborted) fail($sformatf("write of 0x%03h cut by an AHB reset", addr));
    if (seq_error[0]) fail($sformatf("ERROR response to a write of 0x%03h", addr));
  endtask

  task automatic ahb_read_any(input logic [11:0] addr, output logic [31:0] data, output bit error);
    seq_write[0] = 1'b0;
    seq_addr[0] = addr;
    seq_size[0] = 3'b010;
    ahb_sequence(1);
    if (seq_aborted) fail($sformatf("read of 0x%03h cut by an AHB reset", addr));
    data = seq_rdata[0];
    error = seq_error[0];
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_read_any(addr, data, error);
    if (error) fail($sformatf("ERROR response to a read of 0x%03h", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic queue_write(inout int n, input logic [11:0] addr, input logic [31:0] data);
    if (addr == LEVEL0) staged_level0 = data;
    seq_write[n] = 1'b1;
    seq_addr[n] = addr;
    seq_wdata[n] = data;
    seq_size[n] = 3'b010;
    n++;
  endtask

  task automatic queue_read(inout int n, input logic [11:0] addr);
    seq_write[n] = 1'b0;
    seq_addr[n] = addr;
    seq_size[n] = 3'b010;
    n++;
  endtask

  // CONFIGURATION
  function automatic logic [31:0] config_word(input int index, input int word);
    return config_mem[index * CONFIG_WORDS + word];
  endfunction

  task automatic write_staging(input int index);
    int n;
    n = 0;
    for (int i = 0; i < 16; i++) queue_write(n, LEVEL0 + 12'(4 * i), config_word(index, i));
    queue_write(n, BURST, config_word(index, 17));
    queue_write(n, ERASE, config_word(index, 18));
    queue_write(n, CTRL, config_word(index, 16));
    ahb_sequence(n);
    if (seq_aborted) fail("staging writes cut by an AHB reset");
    for (int i = 0; i < n; i++)
      if (seq_error[i]) fail($sformatf("ERROR response to a write of 0x%03h", seq_addr[i]));
  endtask

  // Queues the staging writes that turn configuration 'from' into 'to'.
  task automatic queue_staging_changes(inout int n, input int from, input int to);
    for (int i = 0; i < 16; i++)
      if (config_word(from, i) != config_word(to, i))
        queue_write(n, LEVEL0 + 12'(4 * i), config_word(to, i));
    if (config_word(from, 17) != config_word(to, 17)) queue_write(n, BURST, config_word(to, 17));
    if (config_word(from, 18) != config_word(to, 18)) queue_write(n, ERASE, config_word(to, 18));
    if (config_word(from, 16) != config_word(to, 16)) queue_write(n, CTRL, config_word(to, 16));
  endtask

  task automatic wait_commit_done();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      ahb_read(COMMIT, data);
      if (++polls > 200) fail("COMMIT.BUSY stays set");
    end while (data[0]);
  endtask

  task automatic wait_cfg_beat(input int value);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      ahb_read(CFG_BEAT, data);
      if (++polls > 100) fail($sformatf("CFG_BEAT reads %0d, expected %0d", data, value));
    end while (data != value);
  endtask

  task automatic wait_dsp_ready();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      ahb_read(COMMIT, data);
      if (++polls > 200) fail("COMMIT.DSP_READY never rises");
    end while (!data[1]);
  endtask

  task automatic wait_loaded();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      ahb_read(STATUS, data);
      if (++polls > 100) fail("STATUS.LOADED never rises");
    end while (!data[0]);
  endtask

  // COMMIT read in every cycle for READY_POLLS cycles, for the DSP_READY timing monitor
  task automatic ready_polls();
    int n;
    n = 0;
    for (int i = 0; i < READY_POLLS; i++) queue_read(n, COMMIT);
    ahb_sequence(n, 1'b1);
    if (seq_aborted) fail("COMMIT reads cut by an AHB reset");
  endtask

  // Both domains have just left reset.
  task automatic bring_up();
    logic [31:0] data;
    ready_polls();
    wait_dsp_ready();

    // reset values, and nothing loaded before the first commit
    for (int i = 0; i < 16; i++) expect_read(LEVEL0 + 12'(4 * i), 32'h0, "reset value");
    expect_read(CTRL, 32'h0, "reset value");
    expect_read(BURST, 32'h0, "reset value");
    expect_read(ERASE, 32'h0, "reset value");
    expect_read(COMMIT, 32'h2, "reset value");
    expect_read(HIST_INFO, 32'h0, "reset value");
    ahb_read(STATUS, data);
    if (data[3:0] !== 4'h0) fail($sformatf("STATUS reads 0x%08h before the first commit", data));

    write_staging(0);
    ahb_write(COMMIT, 32'h1);
    wait_commit_done();
    wait_loaded();
    expect_read(CFG_BEAT, 32'h0, "first load");
    expect_read(BEAT_COUNT, 32'h0, "first load");
    expect_read(ERASED_COUNT, 32'h0, "first load");
  endtask

  // DSP DRIVER
  int            segment_in;          // segment of the beats being sent
  int            beats_sent;          // in this segment
  int            beats_total;
  longint        accept_cycle [MAX_BEATS];   // a(n) of this segment
  bit            driver_done;
  bit            driver_held;
  bit            driver_release;
  longint        release_at;          // a released driver waits for this dsp cycle
  int            held_index;          // beat the driver holds before
  int            holds_reached;
  bit            junk_valid;
  bit            fec_locked;
  bit            fec_pending;
  logic [6:0]    fec_cb;
  logic [4:0]    fec_co;
  int            fec_deadline;

  task automatic drive_junk(input bit valid);
    eq_valid = valid;
    for (int i = 0; i < 6; i++) eq_sample[32 * i +: 32] = $urandom;
    eq_dfe = {$urandom, $urandom};
    if (fec_locked) begin
      // cw_lock values outside beats must be ignored, so idle cycles carry the other value
      cw_lock = valid ? 1'b1 : 1'b0;
      cw_beat = fec_cb;
      cw_offset = fec_co;
    end else begin
      cw_lock = valid ? 1'b0 : 1'b1;
      cw_beat = 7'($urandom);
      cw_offset = 5'($urandom);
    end
  endtask

  task automatic driver();
    logic [31:0] ctrl;
    segment_in = 0;
    beats_sent = 0;
    beats_total = 0;
    for (int i = 0; i < n_beats; i++) begin
      ctrl = beat_mem[i][287:256];

      // hold point
      if (ctrl[CTRL_HOLD]) begin
        driver_held = 1'b1;
        held_index = i;
        holds_reached++;
        while (!driver_release || dsp_cycle < release_at) begin
          @(negedge dsp_clk);
          drive_junk(junk_valid);
        end
        driver_release = 1'b0;
        release_at = 0;
        driver_held = 1'b0;
      end
      if (ctrl[CTRL_SEGMENT]) begin
        segment_in++;
        beats_sent = 0;
      end
      if (ctrl[CTRL_DROP]) begin
        fec_locked = 1'b0;
        fec_pending = 1'b0;
      end

      // idle cycles, then the beat
      repeat (int'(ctrl[11:0])) begin
        @(negedge dsp_clk);
        drive_junk(1'b0);
      end
      @(negedge dsp_clk);
      if (fec_pending) begin
        if (beats_sent > fec_deadline)
          fail($sformatf("FEC raised cw_lock at beat %0d, after the codeword start %0d it found",
                         beats_sent, fec_deadline));
        fec_pending = 1'b0;
        fec_locked = 1'b1;
      end
      eq_valid = 1'b1;
      eq_sample = beat_mem[i][191:0];
      eq_dfe = beat_mem[i][255:192];
      if (fec_locked) begin
        cw_lock = 1'b1;
        cw_beat = fec_cb;
        cw_offset = fec_co;
      end else begin
        cw_lock = 1'b0;
        cw_beat = 7'($urandom);
        cw_offset = 5'($urandom);
      end
      accept_cycle[beats_sent] = dsp_cycle;
      beats_sent++;
      beats_total++;
    end
    @(negedge dsp_clk);
    drive_junk(1'b0);
    driver_done = 1'b1;
    forever begin
      @(negedge dsp_clk);
      if (!driver_stopped) drive_junk(1'b0);
    end
  endtask

  task automatic wait_hold(input int index);
    wait (holds_reached > index && driver_held);
  endtask

  task automatic release_driver();
    driver_release = 1'b1;
    wait (!driver_held);
  endtask

  function automatic longint cycle_at(input realtime t);
    return longint'($floor(t / dsp_period + 0.5));
  endfunction

  // The dsp cycle in which a time falls, and the time of the edge that starts a cycle, from the
  // last edge seen
  function automatic longint cycle_seen(input realtime t);
    return dsp_rise_cycle + longint'($floor((t - dsp_rise) / dsp_period));
  endfunction

  function automatic realtime edge_seen(input longint cycle);
    return dsp_rise + (cycle - dsp_rise_cycle) * dsp_period;
  endfunction

  // Runs the queued sequence and releases the held beat, so that an event 'delay' cycles after
  // the beat falls 'offset' cycles before the dsp cycle in which the first read takes its word.
  // The read waits for the first AHB cycle whose request edge lies outside the window.
  task automatic aimed_sequence(input int count, input int delay, input int offset);
    realtime address_edge;
    realtime request_edge;
    realtime after_edge;
    longint  request_cycle;
    longint  address_cycle;
    longint  fetch;
    longint  beat_cycle;
    int      held;

    if (!driver_held) fail("aimed read with no beat held");
    held = beats_sent;
    @(negedge ahb_clk);
    address_edge = ahb_rise + 13 * 2 * AHB_HALF;
    request_edge = address_edge + REQUEST_EDGE * 2 * AHB_HALF;
    request_cycle = cycle_seen(request_edge);
    after_edge = request_edge - edge_seen(request_cycle);
    while (after_edge < window_after || after_edge > dsp_period - window_before) begin
      if (address_edge > ahb_rise + 16 * 2 * AHB_HALF)
        fail("aimed read: every request edge falls in the window around a dsp edge");
      address_edge += 2 * AHB_HALF;
      request_edge += 2 * AHB_HALF;
      request_cycle = cycle_seen(request_edge);
      after_edge = request_edge - edge_seen(request_cycle);
    end
    fetch = request_cycle + READ_FETCH;
    address_cycle = cycle_at(address_edge - 0.1);
    beat_cycle = fetch - delay - offset;
    release_at = beat_cycle - 1 - longint'(beat_mem[held_index][256 +: 12]);
    driver_release = 1'b1;
    #(address_edge - AHB_HALF - $realtime);
    ahb_sequence(count, 1'b1);
    if (seq_aborted) fail("aimed read cut by an AHB reset");
    if (seq_start[0] < address_edge - 0.1005 || seq_start[0] > address_edge - 0.0995)
      fail($sformatf("aimed read of 0x%03h: address phase sampled at %0.3f ns, not %0.3f", seq_addr[0],
                     seq_start[0] + 0.1, address_edge));
    if (beats_sent <= held || accept_cycle[held] != beat_cycle)
      fail($sformatf("aimed read of 0x%03h: beat %0d on the ports in cycle %0d, not %0d", seq_addr[0],
                     held, accept_cycle[held], beat_cycle));
    note($sformatf("aimed read of 0x%03h: address phase in cycle %0d, beat %0d in cycle %0d, fetch in cycle %0d",
                   seq_addr[0], address_cycle, held, beat_cycle, fetch));
  endtask

  // OUTPUT MONITOR
  bit            monitor_on;
  int            segment_out;
  int            records_seen;       // in this segment
  int            records_checked;
  bit            seen_since_reset;
  int            reset_cycles;
  logic [6:0]    last_beat;
  logic [63:0]   last_data;
  logic [255:0]  last_rel;
  longint        last_out_cycle;
  int            worst_latency;
  int            worst_exit;
  int            latency_limit;
  int            exit_limit;
  int            codewords_seen;
  int            steady_first;       // first beat of the second codeword
  int            steady_last;        // first beat of the last codeword
  int            steady_records;
  int            typed_checked;

  function automatic int find_group(input int seg, input int r);
    for (int g = 0; g < n_groups; g++)
      if (group_seg[g] == seg && r >= group_first[g] && r < group_first[g] + group_count[g])
        return g;
    return -1;
  endfunction

  function automatic int segment_records(input int seg);
    int total;
    total = 0;
    for (int g = 0; g < n_groups; g++)
      if (group_seg[g] == seg && group_first[g] + group_count[g] > total)
        total = group_first[g] + group_count[g];
    return total;
  endfunction

  function automatic string record_diff(input logic [431:0] e);
    string text;
    text = "";
    if (fec_strobe !== e[392]) text = {text, $sformatf(" strobe %b, expected %b;", fec_strobe, e[392])};
    if (fec_beat !== e[390:384]) text = {text, $sformatf(" beat %0d, expected %0d;", fec_beat, e[390:384])};
    if (fec_data !== e[383:320])
      text = {text, $sformatf(" data %016h, expected %016h;", fec_data, e[383:320])};
    if (fec_erase !== e[319:256])
      text = {text, $sformatf(" erase %016h, expected %016h;", fec_erase, e[319:256])};
    if (fec_rel !== e[255:0]) begin
      for (int k = 0; k < 64; k++)
        if (fec_rel[4 * k +: 4] !== e[4 * k +: 4]) begin
          text = {text, $sformatf(" rel of bit %0d is %0d, expected %0d (rel %064h, expected %064h);",
                                  k, fec_rel[4 * k +: 4], e[4 * k +: 4], fec_rel, e[255:0])};
          break;
        end
    end
    return text;
  endfunction

  task automatic check_record();
    int           g;
    int           r;
    int           survivor;
    logic [431:0] e;
    logic [31:0]  info;
    string        diff;
    int           n;
    longint       expected_cycle;

    r = records_seen;
    g = find_group(segment_out, r);
    if (g < 0)
      fail($sformatf("unexpected output beat %0d of segment %0d (beat %0d, data %016h)", r, segment_out,
                     fec_beat, fec_data));

    // compare with every candidate still open
    survivor = -1;
    for (int c = 0; c < group_ncand[g]; c++) begin
      if (!group_mask[g][c]) continue;
      e = expect_mem[block_offset(group_base[g] + c) + r - group_first[g]];
      diff = record_diff(e);
      if (diff != "") begin
        group_mask[g][c] = 1'b0;
        group_lost[g] = c;
        group_why[g] = $sformatf("segment %0d output beat %0d (input beat %0d):%s", segment_out, r,
                                 int'(e[419:400]), diff);
      end else if (survivor < 0) begin
        survivor = c;
      end
    end
    if (group_mask[g] == 0) begin
      if (group_ncand[g] > 1)
        fail($sformatf("no switch beat candidate matches; last to fail, switch at %0d: %s",
                       block_tag(group_base[g] + group_lost[g]), group_why[g]));
      fail(group_why[g]);
    end
    e = expect_mem[block_offset(group_base[g] + survivor) + r - group_first[g]];
    info = e[431:400];
    n = int'(info[19:0]);

    // hand-typed expectations
    if (flags[FLAG_GRAY]) check_gray(n);
    if (flags[FLAG_OVERFLOW]) check_overflow(n);

    // port timing on the sustained workload
    if (flags[FLAG_TIMING]) begin
      if (n + 2 >= beats_sent) fail($sformatf("record of beat %0d left before beat %0d was sent", n, n + 2));
      if (accept_cycle[n + 2] + K_W - accept_cycle[n] > worst_latency)
        worst_latency = int'(accept_cycle[n + 2] + K_W - accept_cycle[n]);
      if (worst_latency > latency_limit)
        fail($sformatf("beat %0d: %0d cycles from the eq_ ports to its buffer write, more than %0d",
                       n, worst_latency, latency_limit));
      if (!info[INFO_CW]) begin
        expected_cycle = accept_cycle[n + 2] + K_W + K_R;
        if (dsp_cycle != expected_cycle)
          fail($sformatf("pass-through beat %0d left at cycle %0d, expected %0d (a(n+2) %0d + K_W + K_R)",
                         n, dsp_cycle, expected_cycle, accept_cycle[n + 2]));
      end else if (e[392]) begin
        if (n + 86 >= beats_sent) fail($sformatf("codeword at beat %0d left before it was written", n));
        expected_cycle = accept_cycle[n + 86] + K_W + X_EXIT;
        if (dsp_cycle - (accept_cycle[n + 86] + K_W) > worst_exit)
          worst_exit = int'(dsp_cycle - (accept_cycle[n + 86] + K_W));
        if (worst_exit > exit_limit)
          fail($sformatf("codeword from beat %0d left %0d cycles after its last write, more than %0d",
                         n, worst_exit, exit_limit));
        if (dsp_cycle != expected_cycle)
          fail($sformatf("codeword from beat %0d started at cycle %0d, expected %0d (last write %0d + X)",
                         n, dsp_cycle, expected_cycle, accept_cycle[n + 86] + K_W));
        codewords_seen++;
        if (codewords_seen == 2) steady_first = n;
        if (codewords_seen >= 2) steady_last = n;
      end else if (dsp_cycle != last_out_cycle + 1) begin
        fail($sformatf("codeword beat of input beat %0d left at cycle %0d, not right after %0d",
                       n, dsp_cycle, last_out_cycle));
      end
      if (info[INFO_CW] && codewords_seen >= 2) steady_records++;
    end

    // the FEC finds a codeword start in this beat and locks from the next input beat
    if (info[INFO_ACQUIRE]) begin
      fec_cb = fec_beat;
      fec_co = info[27:23];
      fec_deadline = n + 85;
      fec_pending = 1'b1;
    end

    last_out_cycle = dsp_cycle;
    records_seen++;
    records_checked++;
  endtask

  always @(negedge dsp_clk) begin
    if (monitor_on) begin
      if (!dsp_rst_n) begin
        reset_cycles++;
        if (reset_cycles > 2 && fec_valid !== 1'b0) fail("fec_valid not low during dsp reset");
      end else if (fec_valid === 1'b1) begin
        check_record();
        seen_since_reset = 1'b1;
        last_beat = fec_beat;
        last_data = fec_data;
        last_rel = fec_rel;
      end else if (fec_valid === 1'b0) begin
        if (fec_strobe !== 1'b0) fail("fec_strobe high while fec_valid is low");
        if (fec_erase !== 64'h0) fail($sformatf("fec_erase %016h while fec_valid is low", fec_erase));
        if (seen_since_reset &&
            (fec_beat !== last_beat || fec_data !== last_data || fec_rel !== last_rel))
          fail("fec_beat, fec_data or fec_rel changed while fec_valid is low");
      end else begin
        fail("fec_valid unknown");
      end
      if (dsp_rst_n) reset_cycles = 0;
    end
  end

  // GRAY AND OVERFLOW BEATS, TYPED BY HAND
  // Gray beat: symbols at levels 1 and 3 only, 1 3 3 1 3 3 3 3 1 1 1 1 3 1 1 3 1 3 1 3 3 1 3 1
  // 1 1 3 3 3 3 1 1 from symbol 0. Level 1 gives left 0 and right 1, level 3 left 1 and right 0,
  // and symbol q holds bit 2q (left) and 2q + 1 (right).
  localparam logic [1:0] GRAY_LEVEL [32] = '{1, 3, 3, 1, 3, 3, 3, 3, 1, 1, 1, 1, 3, 1, 1, 3,
                                               1, 3, 1, 3, 3, 1, 3, 1, 1, 1, 3, 3, 3, 3, 1, 1};
  localparam logic [63:0] GRAY_DATA = 64'hA55A_9966_69AA_5596;
  localparam int GRAY_SAMPLE [4] = '{-24, -8, 8, 24};

  task automatic check_gray(input int n);
    // the beat sent must be the typed one, at the typed levels
    for (int q = 0; q < 32; q++) begin
      if ($signed(beat_mem[n][6 * q +: 6]) != GRAY_SAMPLE[GRAY_LEVEL[q]])
        fail($sformatf("gray vectors: sample %0d of beat %0d is not the typed level", q, n));
      if (beat_mem[n][192 + 2 * q +: 2] != GRAY_LEVEL[q])
        fail($sformatf("gray vectors: DFE decision %0d of beat %0d is not the typed level", q, n));
    end
    if (fec_data !== GRAY_DATA)
      fail($sformatf("gray beat %0d: fec_data %016h, expected %016h", n, fec_data, GRAY_DATA));
    if (fec_rel !== '1) fail($sformatf("gray beat %0d: reliabilities not all 15", n));
    if (fec_erase !== 64'h0 || fec_strobe !== 1'b0)
      fail("gray beat: pass-through carries erasures or a strobe");
    if (fec_beat !== 7'(n)) fail($sformatf("gray beat %0d: fec_beat %0d", n, fec_beat));
    typed_checked++;
  endtask

  // Overflow beat: every decision is level 0 and levels 0 to 2 tie, so data and reliabilities are 0.
  task automatic check_overflow(input int n);
    if (fec_data !== 64'h0)
      fail($sformatf("overflow beat %0d: fec_data %016h, expected all level 0", n, fec_data));
    if (fec_rel !== 256'h0) fail($sformatf("overflow beat %0d: reliabilities not 0", n));
    typed_checked++;
  endtask

  // REGISTER CHECKS
  task automatic read_status(output logic [31:0] words [7]);
    ahb_read(BEAT_COUNT, words[0]);
    ahb_read(CW_COUNT, words[1]);
    ahb_read(CW_DROPPED, words[2]);
    ahb_read(LOG_STATUS, words[3]);
    ahb_read(CFG_BEAT, words[4]);
    ahb_read(STATUS, words[5]);
    words[5] = words[5] & 32'hF;
    ahb_read(ERASED_COUNT, words[6]);
  endtask

  task automatic compare_status(input logic [223:0] line, input logic [31:0] mask, input string where);
    string       names [7] = '{"BEAT_COUNT", "CW_COUNT", "CW_DROPPED", "LOG_STATUS", "CFG_BEAT", "STATUS",
                               "ERASED_COUNT"};
    logic [31:0] words [7];
    read_status(words);
    for (int i = 0; i < 7; i++)
      if (mask[i] && words[i] !== line[32 * i +: 32])
        fail($sformatf("%s: %s reads 0x%08h, model 0x%08h", where, names[i], words[i], line[32 * i +: 32]));
  endtask

  // status at hold point 'index', after the pipeline has drained
  task automatic check_hold(input int index, input logic [31:0] skip = 32'h0);
    if (index >= n_holds) fail("hold status missing from holds.hex");
    repeat (80) @(posedge dsp_clk);
    compare_status(hold_mem[index][223:0], hold_mem[index][255:224] & ~skip,
                   $sformatf("hold %0d", index));
  endtask

  task automatic check_final_status();
    int line;
    line = 0;
    if (status_group != NO_TAG) begin
      if (status_group >= n_groups || group_selected[status_group] < 0)
        fail("final status depends on a switch that CFG_BEAT did not select");
      line = group_selected[status_group];
    end
    compare_status(status_mem[line], 32'h7F, "end of run");
  endtask

  // model's ERASED_COUNT once codeword 'number' of segment 'seg' is counted, from the bins
  // below T of each snapshot
  function automatic logic [31:0] erased_through(input int seg, input int number);
    logic [31:0]  sum;
    logic [319:0] s;
    sum = 32'h0;
    for (int i = 0; i < n_snapshots; i++) begin
      s = snapshot_mem[i];
      if (int'(s[319:304]) == seg && int'(s[303:288]) <= number)
        for (int v = 0; v < int'(s[276:272]); v++) sum += 32'(s[16 * v +: 10]);
    end
    return sum;
  endfunction

  // CW_COUNT, then ERASED_COUNT: two handshakes, so a codeword may be counted between them
  int          erased_reads;
  logic [31:0] erased_last;

  task automatic check_erased_count(output int counted);
    logic [31:0] count;
    logic [31:0] erased;
    ahb_read(CW_COUNT, count);
    ahb_read(ERASED_COUNT, erased);
    if (erased !== erased_through(segment_out, int'(count)) &&
        erased !== erased_through(segment_out, int'(count) + 1))
      fail($sformatf("ERASED_COUNT reads %0d after CW_COUNT read %0d, model %0d or %0d", erased, count,
                     erased_through(segment_out, int'(count)), erased_through(segment_out, int'(count) + 1)));
    counted = int'(count);
    erased_reads++;
    erased_last = erased;
  endtask

  // histogram copy against the model's snapshot of the codeword that HIST_INFO names
  int hist_valid_reads;
  int hist_numbers;                    // distinct codewords seen, counted on change
  logic [15:0] last_hist_number;

  // With 'delay' set, the HIST0 read is aimed as aimed_sequence describes.
  task automatic check_hist(input int delay = -1, input int offset = 0);
    logic [31:0]  words [9];
    logic [9:0]   counts [16];
    int           sum;
    int           found;
    logic [319:0] s;
    int           n;

    n = 0;
    for (int w = 0; w < 9; w++) queue_read(n, HIST0 + 12'(4 * w));
    if (delay < 0) ahb_sequence(n);
    else aimed_sequence(n, delay, offset);
    for (int w = 0; w < 9; w++) begin
      if (seq_error[w]) fail($sformatf("ERROR response to a read of 0x%03h", seq_addr[w]));
      words[w] = seq_rdata[w];
    end
    sum = 0;
    for (int w = 0; w < 8; w++) begin
      counts[2 * w] = words[w][9:0];
      counts[2 * w + 1] = words[w][25:16];
      sum += int'(counts[2 * w]) + int'(counts[2 * w + 1]);
    end
    if (!words[8][31]) begin
      if (sum != 0 || words[8] != 0) fail("histogram copy not clear while HIST_INFO.VALID is 0");
      return;
    end
    if (sum != 544) fail($sformatf("histogram counts add up to %0d, not 544", sum));
    found = -1;
    for (int i = 0; i < n_snapshots; i++)
      if (int'(snapshot_mem[i][319:304]) == segment_out && snapshot_mem[i][303:288] == words[8][15:0])
        found = i;
    if (found < 0)
      fail($sformatf("HIST_INFO names codeword %0d, which the model did not complete", words[8][15:0]));
    s = snapshot_mem[found];
    if (words[8][20:16] != s[276:272])
      fail($sformatf("codeword %0d: T %0d, model %0d", words[8][15:0], words[8][20:16], s[276:272]));
    for (int v = 0; v < 16; v++)
      if (counts[v] != s[16 * v +: 10])
        fail($sformatf("codeword %0d: histogram bin %0d is %0d, model %0d", words[8][15:0], v, counts[v],
                       s[16 * v +: 10]));
    hist_valid_reads++;
    if (words[8][15:0] != last_hist_number) hist_numbers++;
    last_hist_number = words[8][15:0];
  endtask

  // log entries below the entry count against the model
  int log_epoch;
  int log_reads;

  function automatic int log_find(input int seg, input int epoch, input int index);
    for (int i = 0; i < n_log; i++)
      if (int'(log_mem[i][95:88]) == seg && int'(log_mem[i][87:80]) == epoch &&
          int'(log_mem[i][79:64]) == index)
        return i;
    return -1;
  endfunction

  task automatic check_log_word(input int index, input bit high, input logic [31:0] data,
                                input int seg = -1);
    int entry;
    entry = log_find(seg < 0 ? segment_out : seg, log_epoch, index);
    if (entry < 0) fail($sformatf("log entry %0d is below the count but not in the model", index));
    if (data !== (high ? log_mem[entry][31:0] : log_mem[entry][63:32]))
      fail($sformatf("log entry %0d %s reads 0x%08h, model 0x%08h", index, high ? "mask" : "beat",
                     data, high ? log_mem[entry][31:0] : log_mem[entry][63:32]));
  endtask

  task automatic log_count(output int count, output int lost);
    logic [31:0] data;
    ahb_read(LOG_STATUS, data);
    count = int'(data[8:0]);
    lost = int'(data[31:16]);
    if (count > 256) fail($sformatf("LOG_STATUS entry count %0d", count));
  endtask

  task automatic check_log_entry(input int index);
    logic [31:0] data;
    ahb_read(LOG + 12'(8 * index), data);
    check_log_word(index, 1'b0, data);
    ahb_read(LOG + 12'(8 * index + 4), data);
    check_log_word(index, 1'b1, data);
    log_reads++;
  endtask

  task automatic check_some_log(input int reads);
    int count;
    int lost;
    log_count(count, lost);
    for (int i = 0; i < reads && count > 0; i++) check_log_entry(int'($urandom_range(count - 1, 0)));
  endtask

  // RESETS
  // The output monitor and the FEC move on to the next segment with the reset.
  task automatic dsp_reset_assert();
    dsp_rst_n = 1'b0;
    segment_out++;
    records_seen = 0;
    seen_since_reset = 1'b0;
    fec_pending = 1'b0;
    log_epoch = 0;
  endtask

  // Holds the dsp domain in reset with junk beats, checks the AHB side meanwhile, releases it
  // and waits for the reload. The caller has asserted the reset. With commit_open the reset
  // has cut a commit's handshake. With commit_now a COMMIT is written during the reset, and a
  // staging write behind it must not reach the configuration that is loaded after it.
  task automatic dsp_reset_body(input bit commit_open = 1'b0, input bit commit_now = 1'b0);
    logic [31:0] data;
    bit          error;
    int          n;

    repeat (2) @(negedge dsp_clk);
    junk_valid = 1'b1;
    repeat (20) @(negedge dsp_clk);

    // AHB side during the reset
    ahb_read_any(BEAT_COUNT, data, error);
    if (!error) fail("dsp register read during dsp reset answered OKAY");
    n = 0;
    queue_write(n, CW_COUNT, 32'h1);
    ahb_sequence(n);
    if (!seq_error[0]) fail("dsp register write during dsp reset answered OKAY");
    ahb_read_any(ERASED_COUNT, data, error);
    if (!error) fail("ERASED_COUNT read during dsp reset answered OKAY");
    n = 0;
    queue_write(n, ERASED_COUNT, 32'hFFFF_FFFF);
    ahb_sequence(n);
    if (!seq_error[0]) fail("ERASED_COUNT write during dsp reset answered OKAY");
    expect_read(LEVEL0, staged_level0, "staging register during dsp reset");
    if (commit_now) begin
      ahb_write(COMMIT, 32'h1);
      ahb_write(LEVEL0, config_word(0, 0) ^ 32'h40);
    end
    ahb_read(COMMIT, data);
    if (data[1]) fail("COMMIT.DSP_READY high during dsp reset");
    if ((commit_open || commit_now) && !data[0]) fail("COMMIT.BUSY clear during a dsp reset with a commit to send");
    repeat (10) @(negedge dsp_clk);
    junk_valid = 1'b0;
    @(negedge dsp_clk);
    #(0.21);
    dsp_rst_n = 1'b1;

    // first access after the release, then once DSP_READY is seen
    first_access_after_dsp_reset();
    wait_loaded();
    expect_read(CFG_BEAT, 32'h0, "reload after dsp reset");
    expect_read(BEAT_COUNT, 32'h0, "after dsp reset");
    if (commit_open || commit_now) begin
      wait_commit_done();
      ahb_write(LEVEL0, config_word(0, 0));
    end
  endtask

  // DSP_READY stays low for at least 8 dsp cycles after the release, so a dsp register read
  // in the first cycle ends with ERROR. COMMIT is then read in every cycle for READY_POLLS
  // cycles, so that the DSP_READY timing monitor sees the rise whatever the clocks' phase.
  // The read right behind the first DSP_READY of 1 must be served. No beat is accepted before
  // the reload, so every ERASED_COUNT read that is served here must give 0.
  task automatic first_access_after_dsp_reset();
    int n;
    int polls;
    n = 0;
    queue_read(n, BEAT_COUNT);
    queue_read(n, LEVEL0);
    for (int i = 0; i < READY_POLLS; i++) queue_read(n, COMMIT);
    ahb_sequence(n, 1'b1);
    if (!seq_error[0]) fail("dsp register read right after dsp reset answered OKAY");
    if (seq_error[1] || seq_rdata[1] !== staged_level0)
      fail("staging register read right after dsp reset not served");
    polls = 0;
    forever begin
      n = 0;
      queue_read(n, COMMIT);
      queue_read(n, BEAT_COUNT);
      queue_read(n, ERASED_COUNT);
      ahb_sequence(n);
      if (seq_error[0]) fail("COMMIT read answered ERROR");
      if (!seq_error[2] && seq_rdata[2] !== 32'h0)
        fail($sformatf("ERASED_COUNT after dsp reset reads %0d", seq_rdata[2]));
      if (seq_rdata[0][1]) begin
        if (seq_error[1] || seq_error[2]) fail("dsp register read in the cycle after DSP_READY answered ERROR");
        if (seq_rdata[1] !== 32'h0) fail($sformatf("BEAT_COUNT after dsp reset reads %0d", seq_rdata[1]));
        break;
      end
      if (++polls > 200) fail("COMMIT.DSP_READY never rises after dsp reset");
    end
  endtask

  task automatic ahb_reset_assert();
    ahb_rst_n = 1'b0;
    staged_level0 = 32'h0;
  endtask

  task automatic ahb_reset_release();
    repeat (4) @(posedge ahb_clk);
    @(negedge ahb_clk);
    #(0.3);
    ahb_rst_n = 1'b1;
  endtask

  // staging registers and the histogram copy back at their defaults
  task automatic check_ahb_defaults();
    for (int i = 0; i < 16; i++) expect_read(LEVEL0 + 12'(4 * i), 32'h0, "after AHB reset");
    expect_read(CTRL, 32'h0, "after AHB reset");
    expect_read(BURST, 32'h0, "after AHB reset");
    expect_read(ERASE, 32'h0, "after AHB reset");
    for (int w = 1; w < 9; w++) expect_read(HIST0 + 12'(4 * w), 32'h0, "histogram copy after AHB reset");
  endtask

  // TESTS
  // BEAT_COUNT read while beats are accepted: the count of one cycle between the address phase
  // and the end of the read
  task automatic check_beat_count();
    int          low;
    logic [31:0] data;
    low = beats_sent - 2;
    ahb_read(BEAT_COUNT, data);
    if (int'(data) < low || int'(data) > beats_sent)
      fail($sformatf("BEAT_COUNT read %0d while %0d to %0d beats were sent", data, low + 2, beats_sent));
  endtask

  task automatic test_workload();
    int counted;
    check_hist();
    if (hist_valid_reads != 0) fail("histogram VALID before any codeword");
    while (!driver_done) begin
      repeat (20) @(posedge dsp_clk);
      check_hist();
      check_some_log(1);
      check_beat_count();
      check_erased_count(counted);
    end
  endtask

  task automatic test_lock();
    // counters after the dropped codeword
    wait_hold(0);
    check_hold(0);
    release_driver();

    // dsp reset in mid-traffic, the FEC holding its lock through it, and a commit written
    // during the reset
    wait_hold(1);
    @(negedge dsp_clk);
    #(0.13);
    dsp_reset_assert();
    dsp_reset_body(1'b0, 1'b1);
    release_driver();
  endtask

  task automatic test_commit();
    int          commit_beat;
    int          pause;
    int          n;
    logic [31:0] data;

    commit_beat = params[16];
    pause = params[17];

    // mid-traffic commit, with staging writes behind it while it is open
    write_staging(1);
    wait (beats_sent >= commit_beat);
    n = 0;
    queue_write(n, COMMIT, 32'h1);
    queue_staging_changes(n, 1, 2);
    queue_read(n, COMMIT);
    ahb_sequence(n);
    if (!seq_rdata[n - 1][0]) fail("COMMIT.BUSY already clear behind the staging writes");
    wait_commit_done();
    ahb_read(CFG_BEAT, data);
    select_candidate(switch_group(0), int'(data));

    // first pause: the commit of the staged values loads at once
    wait_hold(0);
    check_hold(0);
    ahb_write(COMMIT, 32'h1);
    wait_commit_done();
    expect_read(CFG_BEAT, pause, "commit during the first pause");
    n = 0;
    queue_staging_changes(n, 2, 3);
    ahb_sequence(n);
    release_driver();

    // Second pause, two beats later. The next commit waits for the tagged beat to reach the
    // realigner, so it is still open while staging writes and a held commit are written.
    wait_hold(1);
    n = 0;
    queue_write(n, COMMIT, 32'h1);
    queue_staging_changes(n, 3, 4);
    queue_read(n, COMMIT);
    queue_write(n, COMMIT, 32'h1);
    ahb_sequence(n);
    if (!seq_rdata[n - 2][0]) fail("COMMIT.BUSY clear while a commit waits for its tagged beat");
    check_hold(1, 32'h10);
    wait_cfg_beat(pause + 2);
    release_driver();
    wait_commit_done();
    ahb_read(CFG_BEAT, data);
    select_candidate(switch_group(1), int'(data));
  endtask

  // The dsp reset comes just after the commit's request has risen, before the dsp side can
  // take it, so the commit copy is sent again after the reset.
  task automatic test_dsp_reset();
    int counted;
    wait (beats_sent >= params[16]);
    check_erased_count(counted);
    if (counted == 0) fail("no codeword counted before the dsp reset");
    wait_hold(0);
    ahb_write(COMMIT, 32'h1);
    @(posedge ahb_clk);
    #(0.3);
    dsp_reset_assert();
    dsp_reset_body(1'b1);
    release_driver();
    wait (driver_done);
    check_some_log(4);
  endtask

  // log read cut by a dsp reset at 'delay' ns after its address phase, or after it completes
  task automatic log_read_with_dsp_reset(input real delay, input bit after_done);
    int          count;
    int          lost;
    int          index;
    int          n;

    log_count(count, lost);
    if (count == 0) fail("no log entry to read before the dsp reset");
    index = count - 1;
    n = 0;
    queue_read(n, LOG + 12'(8 * index));
    fork
      ahb_sequence(n);
      begin
        if (!after_done) begin
          @(ahb_address_taken);
          #(delay);
          dsp_reset_assert();
        end
      end
    join
    if (after_done) begin
      #(0.3);
      dsp_reset_assert();
    end
    if (seq_error[0]) begin
      if (after_done) fail("log read completed before the dsp reset answered ERROR");
      note($sformatf("log read cut %0.1f ns after its address phase: ERROR", delay));
    end else begin
      // the reset has already moved the monitor on to the next segment
      log_epoch = 0;
      check_log_word(index, 1'b0, seq_rdata[0], segment_out - 1);
      note($sformatf("log read with dsp reset %0.1f ns after its address phase: OKAY", delay));
    end
    dsp_reset_body();
  endtask

  task automatic test_ahb_reset();
    int          count;
    int          lost;
    int          index;
    int          n;
    int          commit_beat;
    int          counted;
    int          recounted;
    logic [31:0] data;
    real         duration;

    // AHB reset alone in mid-traffic, with an access in its first cycle. A codeword is
    // counted before it, and the count must survive it.
    wait (beats_sent >= params[16]);
    check_erased_count(counted);
    if (counted == 0) fail("no codeword counted before the AHB reset");
    @(negedge ahb_clk);
    #(0.4);
    ahb_reset_assert();
    ahb_reset_release();
    n = 0;
    queue_read(n, BEAT_COUNT);
    queue_read(n, LEVEL0);
    ahb_sequence(n, 1'b1);
    if (seq_aborted || seq_error[0] || seq_error[1]) fail("first access after AHB reset not served");
    if (seq_rdata[0] > beats_total || seq_rdata[0] < params[16] - 2)
      fail($sformatf("BEAT_COUNT after AHB reset reads %0d with %0d beats sent", seq_rdata[0], beats_total));
    if (seq_rdata[1] !== 32'h0) fail("LEVEL0 not at its default after AHB reset");
    check_erased_count(recounted);
    if (recounted < counted) fail($sformatf("CW_COUNT reads %0d after the AHB reset, %0d before", recounted, counted));
    check_ahb_defaults();
    ahb_read(COMMIT, data);
    if (data[0]) fail("COMMIT.BUSY set after AHB reset");
    expect_read(CFG_BEAT, 32'h0, "AHB reset alone must not reload the configuration");
    write_staging(0);

    // AHB reset during a log read, then a log read in its first cycle
    wait (beats_sent >= params[17]);
    log_count(count, lost);
    if (count < 2) fail("too few log entries for the AHB reset test");
    index = count - 1;
    n = 0;
    queue_read(n, LOG + 12'(8 * index));
    fork
      ahb_sequence(n);
      begin
        @(ahb_address_taken);
        #(2 * AHB_HALF + 0.4);
        ahb_reset_assert();
      end
    join
    if (!seq_aborted && !seq_done[0]) fail("log read neither completed nor cut by the AHB reset");
    ahb_reset_release();
    n = 0;
    queue_read(n, LOG + 12'(8 * (index - 1)));
    ahb_sequence(n, 1'b1);
    if (seq_aborted || seq_error[0]) fail("log read in the first cycle after AHB reset not served");
    check_log_word(index - 1, 1'b0, seq_rdata[0]);
    check_log_entry(index);
    expect_read(CFG_BEAT, 32'h0, "AHB reset alone must not reload the configuration");
    write_staging(0);

    // a reference log read gives the handshake's length
    log_count(count, lost);
    n = 0;
    queue_read(n, LOG + 12'(8 * (count - 1)));
    ahb_sequence(n);
    duration = seq_end[0] - seq_start[0];
    note($sformatf("log read takes %0.2f ns from its address phase", duration));

    // dsp reset at each point of a log read
    wait_hold(0);
    check_hold(0);
    log_read_with_dsp_reset(0.2, 1'b0);
    release_driver();
    wait_hold(1);
    check_hold(1);
    log_read_with_dsp_reset(duration / 2.0, 1'b0);
    release_driver();
    wait_hold(2);
    check_hold(2);
    log_read_with_dsp_reset(duration - 3.0, 1'b0);
    release_driver();
    wait_hold(3);
    check_hold(3);
    log_read_with_dsp_reset(0.0, 1'b1);
    write_staging(1);
    release_driver();

    // AHB reset during a commit
    commit_beat = params[18];
    wait (beats_sent >= commit_beat);
    ahb_write(COMMIT, 32'h1);
    #(AHB_HALF + 0.4);
    ahb_reset_assert();
    ahb_reset_release();
    expect_read(LEVEL0, 32'h0, "first access after AHB reset during a commit");
    ahb_read(COMMIT, data);
    if (data[0]) fail("COMMIT.BUSY set after AHB reset");
    repeat (100) @(posedge dsp_clk);
    ahb_read(CFG_BEAT, data);
    select_candidate(switch_group(0), int'(data));
  endtask

  task automatic test_log();
    int count;
    int lost;
    int pause;
    pause = params[16];

    // reads colliding with entry writes, the log filling up
    while (beats_sent < pause - 2) begin
      log_count(count, lost);
      if (count > 0) begin
        check_log_entry(count - 1);
        check_log_entry(int'($urandom_range(count - 1, 0)));
      end
    end
    wait_hold(0);
    check_hold(0);
    log_count(count, lost);
    if (count != 256 || lost == 0)
      fail($sformatf("log not full at the pause: %0d entries, %0d lost", count, lost));
    for (int i = 250; i < 256; i++) check_log_entry(i);

    // re-armed by a commit with LOG_ARM set
    ahb_write(COMMIT, 32'h1);
    wait_commit_done();
    expect_read(CFG_BEAT, pause, "re-arming commit");
    release_driver();
    log_epoch = 1;
    repeat (40) @(posedge dsp_clk);
    log_count(count, lost);
    if (count >= 256 || lost != 0) fail("log count not restarted by the re-arming load");

    // reads aimed at the write of the entry they read, in its cycle and one cycle later
    for (int h = 1; h <= 2; h++) begin
      while (!(holds_reached > h && driver_held)) check_some_log(2);
      log_read_at_entry(h - 1);
    end
    while (!driver_done) check_some_log(2);
    check_some_log(6);
  endtask

  // The held beat's predecessor has an entry at index i of the new log, and the old log's
  // entry i still stands in the SRAM. A read that meets the entry's write returns the old
  // word; one a cycle later returns the new one.
  task automatic log_read_at_entry(input int offset);
    int          entry;
    int          old;
    int          index;
    int          n;
    logic [31:0] expected;

    entry = -1;
    for (int i = 0; i < n_log; i++)
      if (int'(log_mem[i][95:88]) == segment_out && int'(log_mem[i][87:80]) == log_epoch &&
          int'(log_mem[i][63:32]) == beats_sent - 1)
        entry = i;
    if (entry < 0) fail($sformatf("beat %0d before the hold has no log entry", beats_sent - 1));
    index = int'(log_mem[entry][79:64]);
    old = log_find(segment_out, log_epoch - 1, index);
    if (old < 0) fail($sformatf("old log has no entry %0d", index));
    n = 0;
    queue_read(n, LOG + 12'(8 * index));
    aimed_sequence(n, ENTRY_DELAY, offset);
    if (seq_error[0]) fail($sformatf("ERROR response to a read of log entry %0d", index));
    expected = (offset == 0) ? log_mem[old][63:32] : log_mem[entry][63:32];
    if (seq_rdata[0] !== expected)
      fail($sformatf("log entry %0d read %0d cycles after its write: beat 0x%08h, expected 0x%08h (%s log)",
                     index, offset, seq_rdata[0], expected, (offset == 0) ? "old" : "new"));
    log_reads++;
  endtask

  // Waits for hold 'index', or with -1 for the driver's last beat. Where run parameter 17 is
  // set, ERASED_COUNT is read every that many dsp cycles meanwhile.
  task automatic wait_hold_counting(input int index);
    int counted;
    if (params[17] > 0)
      while (!(index < 0 ? driver_done : (holds_reached > index && driver_held))) begin
        repeat (params[17]) @(posedge dsp_clk);
        check_erased_count(counted);
      end
    wait (index < 0 ? driver_done : (holds_reached > index && driver_held));
  endtask

  task automatic test_params();
    for (int h = 0; h < params[16]; h++) begin
      wait_hold_counting(h);
      ahb_write(ERASED_COUNT, 32'hFFFF_FFFF);
      check_hold(h);
      write_staging(h + 1);
      ahb_write(COMMIT, 32'h1);
      wait_commit_done();
      expect_read(CFG_BEAT, beats_sent, "paused commit");
      release_driver();
      check_hist();
    end
    wait_hold_counting(-1);
    check_hist();
  endtask

  // unmapped and read-only addresses, and a narrow access served as a word
  task automatic test_registers();
    logic [11:0] unmapped [5] = '{12'h050, 12'h07C, 12'h09C, 12'h124, 12'h7FC};
    logic [31:0] data;
    int          n;

    for (int i = 0; i < 5; i++) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'h0, "unmapped address");
    end
    ahb_read(CFG_BEAT, data);
    ahb_write(CFG_BEAT, ~data);
    expect_read(CFG_BEAT, data, "write to a read-only register");
    ahb_write(STATUS, 32'h0);
    ahb_read(STATUS, data);
    if (!data[0]) fail("write to STATUS changed LOADED");
    ahb_write(HIST_INFO, 32'hFFFF_FFFF);
    expect_read(HIST_INFO, 32'h0, "write to a read-only register");
    ahb_write(ERASED_COUNT, 32'hFFFF_FFFF);
    expect_read(ERASED_COUNT, 32'h0, "write to a read-only register");

    // byte write of LEVEL5 back to its value, then a halfword read
    n = 0;
    queue_write(n, LEVEL0 + 12'd20, config_word(0, 5));
    seq_size[0] = 3'b000;
    queue_read(n, LEVEL0 + 12'd20);
    seq_size[1] = 3'b001;
    ahb_sequence(n);
    if (seq_error[0] || seq_error[1] || seq_rdata[1] !== config_word(0, 5))
      fail("narrow access not served as a word");
  endtask

  // Back-to-back copies, so that some meet a codeword's end. At two holds the beat that
  // completes a codeword is released so that the HIST0 read takes its word at the edge of
  // the codeword's snapshot, and then one cycle after it. The first must still give the
  // codeword before. The next two holds aim ERASED_COUNT the same way, with a CW_COUNT read
  // behind it that already counts the codeword.
  task automatic test_hist();
    int          expected;
    int          number;
    int          n;
    logic [31:0] erased;
    check_hist();
    for (int h = 0; h < 2; h++) begin
      while (!(holds_reached > h && driver_held)) check_hist();
      check_hist(SNAPSHOT_DELAY, h);
      expected = params[16 + h] - 1 + h;
      if (last_hist_number != 16'(expected))
        fail($sformatf("HIST0 read %0d cycles after the snapshot of codeword %0d named codeword %0d",
                       h, params[16 + h], last_hist_number));
    end
    for (int h = 2; h < 4; h++) begin
      while (!(holds_reached > h && driver_held)) check_hist();
      number = params[16 + h];
      n = 0;
      queue_read(n, ERASED_COUNT);
      queue_read(n, CW_COUNT);
      aimed_sequence(n, SNAPSHOT_DELAY, h - 2);
      if (seq_error[0] || seq_error[1]) fail("ERROR response to an aimed status read");
      erased = erased_through(segment_out, (h == 2) ? number - 1 : number);
      if (seq_rdata[0] !== erased)
        fail($sformatf("ERASED_COUNT read %0d cycles after codeword %0d was counted: %0d, model %0d",
                       h - 2, number, seq_rdata[0], erased));
      if (seq_rdata[1] !== 32'(number))
        fail($sformatf("CW_COUNT behind the aimed read: %0d, expected %0d", seq_rdata[1], number));
    end
    while (!driver_done) check_hist();
    if (hist_valid_reads < 5 || hist_numbers < 3)
      fail($sformatf("%0d histogram reads over %0d codewords, too few", hist_valid_reads, hist_numbers));
  endtask

  task automatic test_gaps();
    while (!driver_done) begin
      repeat (300) @(posedge dsp_clk);
      check_hist();
      check_some_log(1);
    end
  endtask

  // BEAT STREAM OF THE DIRECTED PARTS
  // A stream of beats with every sample at level L[0][0] of the first configuration and every
  // DFE decision at level 3. Both configurations have L[0][0] as their only level at that
  // value, so each accepted beat disagrees in its symbols and gives a burst log entry, and
  // entry k of a log armed at beat 0 holds beat k.
  bit            stream_on;          // a beat in every cycle
  int            stream_burst;       // beats still to send, one a cycle, while stream_on is low
  int            stream_beats;       // cycles with eq_valid high
  logic [5:0]    stream_sample;

  function automatic logic [5:0] level_sample(input logic [31:0] level_word);
    int level;
    level = int'($signed(level_word[6:0]));
    if (level < -32) level = -32;
    if (level > 31) level = 31;
    return 6'(level);
  endfunction

  task automatic stream_driver();
    forever begin
      @(negedge dsp_clk);
      eq_valid = stream_on || stream_burst > 0;
      if (!stream_on && stream_burst > 0) stream_burst--;
      eq_sample = {32{stream_sample}};
      eq_dfe = '1;
      cw_lock = 1'b0;
      cw_beat = '0;
      cw_offset = '0;
      if (eq_valid) stream_beats++;
    end
  endtask

  // A swept part notes each trial that fails and goes on, then fails once with the count.
  int            trials_run;
  int            trials_failed;
  bit            trial_bad;

  task automatic trial_fail(input string message);
    note(message);
    trial_bad = 1'b1;
  endtask

  task automatic trial_end();
    trials_run++;
    if (trial_bad) trials_failed++;
    trial_bad = 1'b0;
  endtask

  task automatic trials_verdict();
    if (trials_failed > 0) fail($sformatf("%0d of %0d trials failed", trials_failed, trials_run));
    note($sformatf("%0d trials passed", trials_run));
  endtask

  // TRANSFERS TAKEN IN THE AHB RESET
  // On a shared bus ahb_hready is 1 while this slave is in reset. ahb_rst_n rises between
  // edges E0 and E1, and a transfer presented at once is taken at E1, while the two-flop
  // synchronizer still holds the internal reset at E1 and E2. It must be served from E2 on.
  task automatic ahb_reset_pulse(input int cycles, input real phase);
    @(negedge ahb_clk);
    #(0.4);
    ahb_reset_assert();
    repeat (cycles) @(posedge ahb_clk);
    #(phase);
    ahb_rst_n = 1'b1;
  endtask

  task automatic taken_in_reset(input string what);
    if (seq_aborted || !seq_done[0]) fail($sformatf("%s: transfer in the AHB reset not ended", what));
    if (!seq_in_reset[0]) fail($sformatf("%s: address phase not taken in the internal reset", what));
  endtask

  // The word comes from a handshake that starts no earlier than E6, four cycles after the
  // internal reset ends, and with a beat in every cycle BEAT_COUNT grows by one a cycle, so
  // the read just before the reset bounds it from both sides.
  task automatic capture_read(input int cycles, input real phase, input string what);
    logic [31:0] previous;
    realtime     previous_start;
    realtime     previous_end;
    realtime     holdoff_end;
    int          low;
    int          high;
    int          n;

    ahb_read(BEAT_COUNT, previous);
    previous_start = seq_start[0];
    previous_end = seq_end[0];
    ahb_reset_pulse(cycles, phase);
    n = 0;
    queue_read(n, BEAT_COUNT);
    ahb_sequence(n, 1'b1);
    taken_in_reset(what);
    holdoff_end = seq_start[0] + 0.1 + 5 * 2 * AHB_HALF;
    low = int'(previous) + int'($floor((holdoff_end - previous_end) / dsp_period));
    high = int'(previous) + int'($ceil((seq_end[0] - previous_start) / dsp_period)) + 1;
    if (seq_error[0])
      trial_fail($sformatf("%s: BEAT_COUNT read answered ERROR", what));
    else if (int'(seq_rdata[0]) < low || int'(seq_rdata[0]) > high)
      trial_fail($sformatf("%s: BEAT_COUNT read %0d after %0d waits, expected %0d to %0d (%0d before)",
                           what, seq_rdata[0], seq_waits[0], low, high, previous));
  endtask

  task automatic capture_erase(input int cycles, input real phase, input string what);
    logic [31:0] data;
    int          n;

    ahb_reset_pulse(cycles, phase);
    n = 0;
    queue_write(n, ERASE, 32'h15);
    ahb_sequence(n, 1'b1);
    taken_in_reset(what);
    if (seq_error[0]) trial_fail($sformatf("%s: ERASE write answered ERROR", what));
    ahb_read(ERASE, data);
    if (data !== 32'h15) trial_fail($sformatf("%s: ERASE reads 0x%02h after a write of 0x15", what, data));
  endtask

  // The reset has put the staging registers back to their defaults, whose ENABLE of 0 stops
  // the beats once loaded: BEAT_COUNT then stands still at CFG_BEAT. The first configuration
  // is committed again afterwards.
  task automatic capture_commit(input int cycles, input real phase, input string what);
    logic [31:0] data;
    logic [31:0] count;
    int          n;

    ahb_reset_pulse(cycles, phase);
    n = 0;
    queue_write(n, COMMIT, 32'h1);
    queue_read(n, COMMIT);
    ahb_sequence(n, 1'b1);
    taken_in_reset(what);
    if (seq_error[0] || seq_error[1]) fail($sformatf("%s: ERROR response to COMMIT", what));
    if (!seq_rdata[1][0]) trial_fail($sformatf("%s: COMMIT.BUSY clear right after the commit", what));
    wait_commit_done();

    // defaults loaded
    ahb_read(BEAT_COUNT, count);
    repeat (50) @(posedge dsp_clk);
    ahb_read(STATUS, data);
    if (!data[0]) fail($sformatf("%s: STATUS.LOADED clear", what));
    ahb_read(CFG_BEAT, data);
    if (data !== count)
      trial_fail($sformatf("%s: CFG_BEAT %0d, BEAT_COUNT %0d: defaults not loaded", what, data, count));
    ahb_read(BEAT_COUNT, data);
    if (data !== count)
      trial_fail($sformatf("%s: BEAT_COUNT moved from %0d to %0d under ENABLE 0", what, count, data));

    // back to the first configuration
    write_staging(0);
    ahb_write(COMMIT, 32'h1);
    wait_commit_done();
  endtask

  task automatic test_ahb_reset_capture();
    real   phase;
    int    cycles;
    string what;

    shared_bus = 1'b1;
    stream_on = 1'b1;
    repeat (20) @(posedge dsp_clk);
    for (int p = 0; p < 6; p++) begin
      phase = 0.1 + 0.4 * p;
      cycles = 1 + p % 3;
      what = $sformatf("reset of %0d cycles released %0.1f ns after E0", cycles, phase);
      capture_read(cycles, phase, what);
      trial_end();
      capture_erase(cycles, phase, what);
      trial_end();
      capture_commit(cycles, phase, what);
      trial_end();
    end
    trials_verdict();
  endtask

  // COMMIT AFTER A LONE BEAT
  // A load waits until the last beats under the previous configuration have left the tiles.
  // Once the equalizer has stopped, that wait must not depend on later beats. A commit
  // written 100 cycles after the beats under A must finish as fast as one with no beat.
  localparam int COMMIT_READS = 31;

  // COMMIT, then a COMMIT read in each of the next cycles. Gives the first read that finds
  // BUSY clear, or -1.
  task automatic timed_commit(output int clear_read);
    int n;
    n = 0;
    queue_write(n, COMMIT, 32'h1);
    for (int i = 0; i < COMMIT_READS; i++) queue_read(n, COMMIT);
    ahb_sequence(n);
    if (seq_aborted) fail("timed commit cut by an AHB reset");
    clear_read = -1;
    for (int i = 1; i < n; i++)
      if (!seq_rdata[i][0]) begin
        clear_read = i;
        break;
      end
  endtask

  task automatic test_commit_idle();
    int          reference;
    int          clear_read;
    int          first;
    int          sent;
    int          n;
    logic [31:0] data;

    for (int beats = 0; beats <= 2; beats++) begin
      // A with no beat under the last load: loads at once and gives the reference
      if (beats > 0) begin
        n = 0;
        queue_staging_changes(n, 1, 0);
        ahb_sequence(n);
      end
      timed_commit(reference);
      if (reference < 0) fail("commit with no beat under the last load still busy after 31 cycles");
      ahb_read(CFG_BEAT, data);
      first = int'(data);
      expect_read(BEAT_COUNT, 32'(first), "first beat under A");

      // beats under A, then the equalizer stops
      sent = stream_beats;
      stream_burst = beats;
      wait (stream_beats == sent + beats);
      repeat (100) @(posedge dsp_clk);
      expect_read(BEAT_COUNT, 32'(first + beats), "beats under A");

      // Two cycles of margin over the reference: each synchronizer of the handshake can take
      // its level one ahb_clk cycle later, as the dsp_clk phase differs.
      n = 0;
      queue_staging_changes(n, 0, 1);
      ahb_sequence(n);
      sent = stream_beats;
      timed_commit(clear_read);
      if (stream_beats != sent) fail("eq_valid high during the commit");
      if (clear_read < 0)
        fail($sformatf("COMMIT.BUSY still set %0d cycles after the commit, %0d beats under A, eq_valid low",
                       COMMIT_READS, beats));
      if (clear_read > reference + 2)
        fail($sformatf("COMMIT.BUSY clear %0d cycles after the commit, %0d beats under A; %0d with none",
                       clear_read, beats, reference));
      ahb_read(STATUS, data);
      if (!data[0]) fail("STATUS.LOADED clear after the commit");
      expect_read(CFG_BEAT, 32'(first + beats), $sformatf("commit after %0d beats under A", beats));
      note($sformatf("%0d beats under A: BUSY clear at read %0d after COMMIT, %0d with no beat",
                     beats, clear_read, reference));
    end
  endtask

  // DSP RESET AND A CONFIGURATION REQUEST
  // A request raised across a dsp reset must not be loaded. The one load after the reset is
  // the resend once DSP_READY has risen, before any beat, so CFG_BEAT is 0 and the log armed
  // by it keeps the entries from beat 0. A second load with LOG_ARM would re-arm the log at
  // its tagged beat.
  task automatic check_one_load(input string what);
    logic [31:0] data;
    int          count;
    int          lost;

    // the commit copy waits to be sent again
    ahb_read(COMMIT, data);
    if (!data[0]) fail($sformatf("%s: COMMIT.BUSY clear with the commit copy to send", what));
    wait_dsp_ready();
    wait_commit_done();
    repeat (200) @(posedge dsp_clk);

    ahb_read(CFG_BEAT, data);
    if (data !== 32'h0) trial_fail($sformatf("%s: CFG_BEAT reads %0d, expected 0", what, data));
    ahb_read(STATUS, data);
    if (!data[2]) trial_fail($sformatf("%s: STATUS.LOG_ARMED clear", what));
    log_count(count, lost);
    if (count < 23) trial_fail($sformatf("%s: %0d log entries after 200 beats", what, count));

    // entries of beats 0 and 22, the first and the last that a load at beat 23 would drop
    for (int k = 0; k <= 22; k += 22) begin
      ahb_read(LOG + 12'(8 * k), data);
      if (data !== 32'(k))
        trial_fail($sformatf("%s: log entry %0d holds beat %0d, expected beat %0d", what, k, data, k));
    end
    trial_end();
  endtask

  // The commit's data phase ends at edge W, and the reset starts 'delay' after W.
  task automatic request_commit_trial(input int to, input real delay, input real width);
    string what;
    int    n;

    what = $sformatf("commit, reset %0.2f ns after W for %0.2f ns", delay, width);
    n = 0;
    queue_staging_changes(n, 1 - to, to);
    ahb_sequence(n);
    for (int i = 0; i < n; i++)
      if (seq_error[i]) fail($sformatf("ERROR response to a write of 0x%03h", seq_addr[i]));
    fork
      ahb_write(COMMIT, 32'h1);
      begin
        @(ahb_address_taken);
        #(0.1 + 2 * AHB_HALF + delay);
        dsp_reset_assert();
        #(width);
        dsp_rst_n = 1'b1;
      end
    join
    check_one_load(what);
  endtask

  // The second reset starts 'gap' after the first release, as DSP_READY rises and the
  // resend starts.
  task automatic request_resend_trial(input real first, input real gap, input real second);
    string what;

    what = $sformatf("resets of %0.2f ns and %0.2f ns, %0.2f ns apart", first, second, gap);
    @(negedge dsp_clk);
    #(0.13);
    dsp_reset_assert();
    #(first);
    dsp_rst_n = 1'b1;
    #(gap);
    dsp_reset_assert();
    #(second);
    dsp_rst_n = 1'b1;
    check_one_load(what);
  endtask

  task automatic test_dsp_reset_request();
    int to;

    stream_on = 1'b1;
    repeat (20) @(posedge dsp_clk);

    // commit met by a reset of one to two cycles
    to = 1;
    for (int d = 0; d < 6; d++)
      for (int w = 0; w < 4; w++) begin
        request_commit_trial(to, 0.48 * d, dsp_period * (1.0 + 0.3 * w));
        to = 1 - to;
      end

    // resend met by a second reset
    for (int f = 0; f < 4; f++)
      for (int g = 8; g < 12; g++)
        for (int s = 0; s < 3; s++)
          request_resend_trial(3.0 + 1.3 * f, g * dsp_period, 2.0 + 2.0 * s);
    trials_verdict();
  endtask

  task automatic directed_part(input string name);
    test_name = name;
    stream_on = 1'b0;
    stream_burst = 0;
    shared_bus = 1'b0;
    trials_run = 0;
    trials_failed = 0;
    trial_bad = 1'b0;
    repeat (20) @(posedge dsp_clk);
    #(0.3);
    dsp_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    repeat (10) @(posedge dsp_clk);
    #(0.3);
    ahb_rst_n = 1'b1;
    #(3.1);
    dsp_rst_n = 1'b1;
    bring_up();
    stream_sample = level_sample(config_word(0, 0));
    case (name)
      "ahb_reset_capture": test_ahb_reset_capture();
      "commit_idle":       test_commit_idle();
      default:             test_dsp_reset_request();
    endcase
    note("part passed");
  endtask

  // MAIN
  initial begin
    int expected;
    int wait_cycles;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test given");
    end
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    directed = test_name == "ahb_reset";

    case_dir = {case_dir, "/", test_name};
    trace = $test$plusargs("trace");
    if (!$value$plusargs("latency_limit=%d", latency_limit)) latency_limit = LATENCY_LIMIT;
    if (!$value$plusargs("exit_limit=%d", exit_limit)) exit_limit = EXIT_LIMIT;

    // idle ports
    dsp_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    eq_valid = 1'b0;
    eq_sample = '0;
    eq_dfe = '0;
    cw_lock = 1'b0;
    cw_beat = '0;
    cw_offset = '0;
    ahb_idle();
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    monitor_on = 1'b0;
    segment_out = 0;
    records_seen = 0;
    records_checked = 0;
    seen_since_reset = 1'b0;
    reset_cycles = 0;
    last_out_cycle = 0;
    worst_latency = 0;
    worst_exit = 0;
    codewords_seen = 0;
    steady_first = 0;
    steady_last = 0;
    steady_records = 0;
    typed_checked = 0;
    hist_valid_reads = 0;
    hist_numbers = 0;
    erased_reads = 0;
    erased_last = '0;
    last_hist_number = '0;
    log_epoch = 0;
    log_reads = 0;
    driver_done = 1'b0;
    driver_stopped = 1'b0;
    driver_held = 1'b0;
    driver_release = 1'b0;
    release_at = 0;
    held_index = 0;
    holds_reached = 0;
    junk_valid = 1'b0;
    fec_locked = 1'b0;
    fec_pending = 1'b0;
    fec_cb = '0;
    fec_co = '0;
    fec_deadline = 0;
    beats_sent = 0;
    beats_total = 0;
    ahb_busy = 1'b0;
    seq_aborted = 1'b0;
    staged_level0 = 32'h0;
    ahb_rise = 0.0;
    shared_bus = 1'b0;
    stream_on = 1'b0;
    stream_burst = 0;
    stream_beats = 0;
    trials_run = 0;
    trials_failed = 0;
    trial_bad = 1'b0;

    load_vectors();

    // both domains in reset, released apart
    repeat (6) @(posedge dsp_clk);
    monitor_on = 1'b1;
    reset_cycles = 0;
    repeat (10) @(posedge dsp_clk);
    #(0.3);
    ahb_rst_n = 1'b1;
    #(3.1);
    dsp_rst_n = 1'b1;
    bring_up();

    fork
      driver();
    join_none
    case (test_name)
      "workload":  test_workload();
      "lock":      test_lock();
      "commit":    test_commit();
      "dsp_reset": test_dsp_reset();
      "ahb_reset": test_ahb_reset();
      "log":       test_log();
      "params",
      "stress":    test_params();
      "gaps":      test_gaps();
      "hist":      test_hist();
      "gray":      test_registers();
      "overflow": ;
      default:     fail("unknown test");
    endcase
    wait (driver_done);
    if (beats_total != n_beats || segment_in != n_segments - 1) fail("driver stopped early");

    // every record of the last segment out, then nothing more
    expected = segment_records(segment_out);
    wait_cycles = 0;
    while (records_seen < expected) begin
      @(posedge dsp_clk);
      if (++wait_cycles > 3000)
        fail($sformatf("only %0d of %0d output beats after the last input beat", records_seen, expected));
    end
    repeat (200) @(posedge dsp_clk);
    for (int g = 0; g < n_groups; g++)
      if (group_ncand[g] > 1 && group_selected[g] < 0)
        for (int c = 0; c < group_ncand[g]; c++)
          if (group_mask[g][c]) begin
            note($sformatf("configuration switch at beat %0d matches the output",
                           block_tag(group_base[g] + c)));
            break;
          end
    check_final_status();
    note($sformatf("%0d input beats sent, %0d output beats checked", beats_total, records_checked));
    if (hist_valid_reads > 0) note($sformatf("%0d histogram reads matched the model", hist_valid_reads));
    if (log_reads > 0) note($sformatf("%0d log entries matched the model", log_reads));
    if (erased_reads > 0)
      note($sformatf("%0d ERASED_COUNT reads matched the model, the last at %0d", erased_reads,
                     erased_last));
    if ((flags[FLAG_GRAY] || flags[FLAG_OVERFLOW]) && typed_checked == 0) fail("no typed beat checked");

    // DIRECTED PARTS
    // Each starts from a reset of both domains, with a beat stream made here and the output
    // monitor off, and takes the run's two configurations, both with ENABLE and LOG_ARM set.
    if (directed) begin
      monitor_on = 1'b0;
      driver_stopped = 1'b1;
      fork
        stream_driver();
      join_none
      directed_part("ahb_reset_capture");
      directed_part("commit_idle");
      directed_part("dsp_reset_request");
      test_name = "ahb_reset";
    end

    if (flags[FLAG_TIMING]) begin
      if (codewords_seen < 6) fail($sformatf("only %0d codewords in the workload", codewords_seen));
      if (hist_valid_reads < 3) fail("too few histogram reads in the workload");
      $display("FIGURE symbols_per_cycle %0.2f",
               32.0 * steady_records / real'(steady_last - steady_first + 85));
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("FIGURE exit_cycles %0d", worst_exit);
    end
    ready_verdict();
    $display("BENCH PASS");
    $finish;
  end

endmodule

diff -ru a/tb/pam4_mlsd_tb.sv b/tb/pam4_mlsd_tb.sv
--- a/tb/pam4_mlsd_tb.sv
+++ b/tb/pam4_mlsd_tb.sv
@@ -30,12 +30,12 @@
   localparam int ENTRY_DELAY = 20;         // beat n + 1 to the log entry of beat n
 
   // BENCH LIMITS
-  localparam int MAX_BEATS = 2048;
+  localparam int MAX_BEATS = 8192;
   localparam int MAX_EXPECT = 8192;
   localparam int MAX_BLOCKS = 256;
   localparam int MAX_GROUPS = 64;
   localparam int MAX_LOG = 2048;
-  localparam int MAX_SNAPSHOTS = 64;
+  localparam int MAX_SNAPSHOTS = 128;
   localparam int MAX_STATUS = 64;
   localparam int MAX_HOLDS = 16;
   localparam int MAX_CONFIGS = 16;
@@ -57,6 +57,7 @@
   localparam logic [11:0] CW_COUNT = 12'h08C;
   localparam logic [11:0] CW_DROPPED = 12'h090;
   localparam logic [11:0] LOG_STATUS = 12'h094;
+  localparam logic [11:0] ERASED_COUNT = 12'h098;
   localparam logic [11:0] HIST0 = 12'h100;
   localparam logic [11:0] HIST_INFO = 12'h120;
   localparam logic [11:0] LOG = 12'h800;
@@ -150,8 +151,8 @@
   logic [287:0]  beat_mem [MAX_BEATS];
   logic [431:0]  expect_mem [MAX_EXPECT];
   logic [127:0]  block_mem [MAX_BLOCKS];
-  logic [191:0]  status_mem [MAX_STATUS];
-  logic [223:0]  hold_mem [MAX_HOLDS];
+  logic [223:0]  status_mem [MAX_STATUS];
+  logic [255:0]  hold_mem [MAX_HOLDS];
   logic [319:0]  snapshot_mem [MAX_SNAPSHOTS];
   logic [95:0]   log_mem [MAX_LOG];
   logic [31:0]   config_mem [MAX_CONFIGS * CONFIG_WORDS];
@@ -609,6 +610,7 @@
     wait_loaded();
     expect_read(CFG_BEAT, 32'h0, "first load");
     expect_read(BEAT_COUNT, 32'h0, "first load");
+    expect_read(ERASED_COUNT, 32'h0, "first load");
   endtask
 
   // DSP DRIVER
@@ -990,7 +992,7 @@
   endtask
 
   // REGISTER CHECKS
-  task automatic read_status(output logic [31:0] words [6]);
+  task automatic read_status(output logic [31:0] words [7]);
     ahb_read(BEAT_COUNT, words[0]);
     ahb_read(CW_COUNT, words[1]);
     ahb_read(CW_DROPPED, words[2]);
@@ -998,13 +1000,15 @@
     ahb_read(CFG_BEAT, words[4]);
     ahb_read(STATUS, words[5]);
     words[5] = words[5] & 32'hF;
+    ahb_read(ERASED_COUNT, words[6]);
   endtask
 
-  task automatic compare_status(input logic [191:0] line, input logic [31:0] mask, input string where);
-    string       names [6] = '{"BEAT_COUNT", "CW_COUNT", "CW_DROPPED", "LOG_STATUS", "CFG_BEAT", "STATUS"};
-    logic [31:0] words [6];
+  task automatic compare_status(input logic [223:0] line, input logic [31:0] mask, input string where);
+    string       names [7] = '{"BEAT_COUNT", "CW_COUNT", "CW_DROPPED", "LOG_STATUS", "CFG_BEAT", "STATUS",
+                               "ERASED_COUNT"};
+    logic [31:0] words [7];
     read_status(words);
-    for (int i = 0; i < 6; i++)
+    for (int i = 0; i < 7; i++)
       if (mask[i] && words[i] !== line[32 * i +: 32])
         fail($sformatf("%s: %s reads 0x%08h, model 0x%08h", where, names[i], words[i], line[32 * i +: 32]));
   endtask
@@ -1013,7 +1017,7 @@
   task automatic check_hold(input int index, input logic [31:0] skip = 32'h0);
     if (index >= n_holds) fail("hold status missing from holds.hex");
     repeat (80) @(posedge dsp_clk);
-    compare_status(hold_mem[index][191:0], hold_mem[index][223:192] & ~skip,
+    compare_status(hold_mem[index][223:0], hold_mem[index][255:224] & ~skip,
                    $sformatf("hold %0d", index));
   endtask
 
@@ -1025,7 +1029,39 @@
         fail("final status depends on a switch that CFG_BEAT did not select");
       line = group_selected[status_group];
     end
-    compare_status(status_mem[line], 32'h3F, "end of run");
+    compare_status(status_mem[line], 32'h7F, "end of run");
+  endtask
+
+  // model's ERASED_COUNT once codeword 'number' of segment 'seg' is counted, from the bins
+  // below T of each snapshot
+  function automatic logic [31:0] erased_through(input int seg, input int number);
+    logic [31:0]  sum;
+    logic [319:0] s;
+    sum = 32'h0;
+    for (int i = 0; i < n_snapshots; i++) begin
+      s = snapshot_mem[i];
+      if (int'(s[319:304]) == seg && int'(s[303:288]) <= number)
+        for (int v = 0; v < int'(s[276:272]); v++) sum += 32'(s[16 * v +: 10]);
+    end
+    return sum;
+  endfunction
+
+  // CW_COUNT, then ERASED_COUNT: two handshakes, so a codeword may be counted between them
+  int          erased_reads;
+  logic [31:0] erased_last;
+
+  task automatic check_erased_count(output int counted);
+    logic [31:0] count;
+    logic [31:0] erased;
+    ahb_read(CW_COUNT, count);
+    ahb_read(ERASED_COUNT, erased);
+    if (erased !== erased_through(segment_out, int'(count)) &&
+        erased !== erased_through(segment_out, int'(count) + 1))
+      fail($sformatf("ERASED_COUNT reads %0d after CW_COUNT read %0d, model %0d or %0d", erased, count,
+                     erased_through(segment_out, int'(count)), erased_through(segment_out, int'(count) + 1)));
+    counted = int'(count);
+    erased_reads++;
+    erased_last = erased;
   endtask
 
   // histogram copy against the model's snapshot of the codeword that HIST_INFO names
@@ -1156,6 +1192,12 @@
     queue_write(n, CW_COUNT, 32'h1);
     ahb_sequence(n);
     if (!seq_error[0]) fail("dsp register write during dsp reset answered OKAY");
+    ahb_read_any(ERASED_COUNT, data, error);
+    if (!error) fail("ERASED_COUNT read during dsp reset answered OKAY");
+    n = 0;
+    queue_write(n, ERASED_COUNT, 32'hFFFF_FFFF);
+    ahb_sequence(n);
+    if (!seq_error[0]) fail("ERASED_COUNT write during dsp reset answered OKAY");
     expect_read(LEVEL0, staged_level0, "staging register during dsp reset");
     if (commit_now) begin
       ahb_write(COMMIT, 32'h1);
@@ -1183,7 +1225,8 @@
 
   // DSP_READY stays low for at least 8 dsp cycles after the release, so a dsp register read
   // in the first cycle ends with ERROR. The read right behind the first DSP_READY of 1 must
-  // be served.
+  // be served. No beat is accepted before the reload, so every ERASED_COUNT read that is
+  // served here must give 0.
   task automatic first_access_after_dsp_reset();
     int n;
     int polls;
@@ -1199,10 +1242,13 @@
       n = 0;
       queue_read(n, COMMIT);
       queue_read(n, BEAT_COUNT);
+      queue_read(n, ERASED_COUNT);
       ahb_sequence(n);
       if (seq_error[0]) fail("COMMIT read answered ERROR");
+      if (!seq_error[2] && seq_rdata[2] !== 32'h0)
+        fail($sformatf("ERASED_COUNT after dsp reset reads %0d", seq_rdata[2]));
       if (seq_rdata[0][1]) begin
-        if (seq_error[1]) fail("dsp register read in the cycle after DSP_READY answered ERROR");
+        if (seq_error[1] || seq_error[2]) fail("dsp register read in the cycle after DSP_READY answered ERROR");
         if (seq_rdata[1] !== 32'h0) fail($sformatf("BEAT_COUNT after dsp reset reads %0d", seq_rdata[1]));
         break;
       end
@@ -1244,6 +1290,7 @@
   endtask
 
   task automatic test_workload();
+    int counted;
     check_hist();
     if (hist_valid_reads != 0) fail("histogram VALID before any codeword");
     while (!driver_done) begin
@@ -1251,6 +1298,7 @@
       check_hist();
       check_some_log(1);
       check_beat_count();
+      check_erased_count(counted);
     end
   endtask
 
@@ -1324,6 +1372,10 @@
   // The dsp reset comes just after the commit's request has risen, before the dsp side can
   // take it, so the commit copy is sent again after the reset.
   task automatic test_dsp_reset();
+    int counted;
+    wait (beats_sent >= params[16]);
+    check_erased_count(counted);
+    if (counted == 0) fail("no codeword counted before the dsp reset");
     wait_hold(0);
     ahb_write(COMMIT, 32'h1);
     @(posedge ahb_clk);
@@ -1379,11 +1431,16 @@
     int          index;
     int          n;
     int          commit_beat;
+    int          counted;
+    int          recounted;
     logic [31:0] data;
     real         duration;
 
-    // AHB reset alone in mid-traffic, with an access in its first cycle
+    // AHB reset alone in mid-traffic, with an access in its first cycle. A codeword is
+    // counted before it, and the count must survive it.
     wait (beats_sent >= params[16]);
+    check_erased_count(counted);
+    if (counted == 0) fail("no codeword counted before the AHB reset");
     @(negedge ahb_clk);
     #(0.4);
     ahb_reset_assert();
@@ -1396,6 +1453,8 @@
     if (seq_rdata[0] > beats_total || seq_rdata[0] < params[16] - 2)
       fail($sformatf("BEAT_COUNT after AHB reset reads %0d with %0d beats sent", seq_rdata[0], beats_total));
     if (seq_rdata[1] !== 32'h0) fail("LEVEL0 not at its default after AHB reset");
+    check_erased_count(recounted);
+    if (recounted < counted) fail($sformatf("CW_COUNT reads %0d after the AHB reset, %0d before", recounted, counted));
     check_ahb_defaults();
     ahb_read(COMMIT, data);
     if (data[0]) fail("COMMIT.BUSY set after AHB reset");
@@ -1540,9 +1599,22 @@
     log_reads++;
   endtask
 
+  // Waits for hold 'index', or with -1 for the driver's last beat. Where run parameter 17 is
+  // set, ERASED_COUNT is read every that many dsp cycles meanwhile.
+  task automatic wait_hold_counting(input int index);
+    int counted;
+    if (params[17] > 0)
+      while (!(index < 0 ? driver_done : (holds_reached > index && driver_held))) begin
+        repeat (params[17]) @(posedge dsp_clk);
+        check_erased_count(counted);
+      end
+    wait (index < 0 ? driver_done : (holds_reached > index && driver_held));
+  endtask
+
   task automatic test_params();
     for (int h = 0; h < params[16]; h++) begin
-      wait_hold(h);
+      wait_hold_counting(h);
+      ahb_write(ERASED_COUNT, 32'hFFFF_FFFF);
       check_hold(h);
       write_staging(h + 1);
       ahb_write(COMMIT, 32'h1);
@@ -1551,13 +1623,13 @@
       release_driver();
       check_hist();
     end
-    wait (driver_done);
+    wait_hold_counting(-1);
     check_hist();
   endtask
 
   // unmapped and read-only addresses, and a narrow access served as a word
   task automatic test_registers();
-    logic [11:0] unmapped [5] = '{12'h050, 12'h07C, 12'h098, 12'h124, 12'h7FC};
+    logic [11:0] unmapped [5] = '{12'h050, 12'h07C, 12'h09C, 12'h124, 12'h7FC};
     logic [31:0] data;
     int          n;
 
@@ -1573,6 +1645,8 @@
     if (!data[0]) fail("write to STATUS changed LOADED");
     ahb_write(HIST_INFO, 32'hFFFF_FFFF);
     expect_read(HIST_INFO, 32'h0, "write to a read-only register");
+    ahb_write(ERASED_COUNT, 32'hFFFF_FFFF);
+    expect_read(ERASED_COUNT, 32'h0, "write to a read-only register");
 
     // byte write of LEVEL5 back to its value, then a halfword read
     n = 0;
@@ -1588,9 +1662,13 @@
   // Back-to-back copies, so that some meet a codeword's end. At two holds the beat that
   // completes a codeword is released so that the HIST0 read takes its word at the edge of
   // the codeword's snapshot, and then one cycle after it. The first must still give the
-  // codeword before.
+  // codeword before. The next two holds aim ERASED_COUNT the same way, with a CW_COUNT read
+  // behind it that already counts the codeword.
   task automatic test_hist();
-    int expected;
+    int          expected;
+    int          number;
+    int          n;
+    logic [31:0] erased;
     check_hist();
     for (int h = 0; h < 2; h++) begin
       while (!(holds_reached > h && driver_held)) check_hist();
@@ -1600,6 +1678,21 @@
         fail($sformatf("HIST0 read %0d cycles after the snapshot of codeword %0d named codeword %0d",
                        h, params[16 + h], last_hist_number));
     end
+    for (int h = 2; h < 4; h++) begin
+      while (!(holds_reached > h && driver_held)) check_hist();
+      number = params[16 + h];
+      n = 0;
+      queue_read(n, ERASED_COUNT);
+      queue_read(n, CW_COUNT);
+      aimed_sequence(n, SNAPSHOT_DELAY, h - 2);
+      if (seq_error[0] || seq_error[1]) fail("ERROR response to an aimed status read");
+      erased = erased_through(segment_out, (h == 2) ? number - 1 : number);
+      if (seq_rdata[0] !== erased)
+        fail($sformatf("ERASED_COUNT read %0d cycles after codeword %0d was counted: %0d, model %0d",
+                       h - 2, number, seq_rdata[0], erased));
+      if (seq_rdata[1] !== 32'(number))
+        fail($sformatf("CW_COUNT behind the aimed read: %0d, expected %0d", seq_rdata[1], number));
+    end
     while (!driver_done) check_hist();
     if (hist_valid_reads < 5 || hist_numbers < 3)
       fail($sformatf("%0d histogram reads over %0d codewords, too few", hist_valid_reads, hist_numbers));
@@ -1662,6 +1755,8 @@
     typed_checked = 0;
     hist_valid_reads = 0;
     hist_numbers = 0;
+    erased_reads = 0;
+    erased_last = '0;
     last_hist_number = '0;
     log_epoch = 0;
     log_reads = 0;
@@ -1739,6 +1834,9 @@
     note($sformatf("%0d input beats sent, %0d output beats checked", beats_total, records_checked));
     if (hist_valid_reads > 0) note($sformatf("%0d histogram reads matched the model", hist_valid_reads));
     if (log_reads > 0) note($sformatf("%0d log entries matched the model", log_reads));
+    if (erased_reads > 0)
+      note($sformatf("%0d ERASED_COUNT reads matched the model, the last at %0d", erased_reads,
+                     erased_last));
     if ((flags[FLAG_GRAY] || flags[FLAG_OVERFLOW]) && typed_checked == 0) fail("no typed beat checked");
 
     if (flags[FLAG_TIMING]) begin

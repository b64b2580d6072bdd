// Self-checking testbench of the detector tile against the model's vectors.

module mlsd_tile_tb;
  import mlsd_pkg::*;

  localparam int SAMPLE_BITS = 6 * WINDOW;
  localparam int DRAIN       = TILE_LATENCY + 8;

  typedef struct {
    logic                   rst_n;
    logic                   valid;
    logic                   bank;
    logic [SAMPLE_BITS-1:0] sample;
    logic [7:0]             dfe;
    logic                   write;
    logic                   write_bank;
    logic [111:0]           level;
    logic [43:0]            expected;
    logic                   after_reset;        // expected is det_result after this reset edge
  } cycle_t;

  typedef struct {
    logic [43:0] result;
    int          cycle;
  } pending_t;

  logic                   dsp_clk;
  logic                   dsp_rst_n;
  logic                   win_valid;
  logic                   win_bank;
  logic [SAMPLE_BITS-1:0] win_sample;
  logic [7:0]             win_dfe;
  logic                   cfg_write;
  logic                   cfg_bank;
  logic [111:0]           cfg_level;
  logic                   det_valid;
  logic [43:0]            det_result;
  logic [3:0]             scan_out;

  cycle_t      cycles [$];
  pending_t    pending [$];
  int          errors = 0;
  int          checked = 0;
  int          offered = 0;
  int          dropped = 0;
  int          flushed = 0;
  logic        holding = 1'b0;
  logic        reset_sampled = 1'b0;
  logic        reset_checked = 1'b0;
  logic [43:0] reset_expected;
  logic [43:0] held_result;

  initial begin
    real period_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    dsp_clk = 1'b0;
    /* verilator lint_off ZERODLY */
    forever #(period_ns * 0.5ns) dsp_clk = ~dsp_clk;
    /* verilator lint_on ZERODLY */
  end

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

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  // VECTORS
  task automatic read_cases(input string path);
    int     handle;
    int     fields;
    int     overlap;
    string  line;
    cycle_t entry;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    overlap = -1;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if (line.substr(0, 6) == "overlap") begin
        fields = $sscanf(line, "overlap %d", overlap);
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h", entry.rst_n, entry.valid, entry.bank,
                       entry.sample, entry.dfe, entry.write, entry.write_bank, entry.level,
                       entry.expected, entry.after_reset);
      if (fields != 10) begin
        fail($sformatf("unreadable line: %s", line));
        continue;
      end
      cycles.push_back(entry);
    end
    $fclose(handle);
    if (overlap != OVERLAP) begin
      fail($sformatf("vectors are for OVERLAP %0d, the design has %0d", overlap, OVERLAP));
      cycles.delete();
    end
  endtask

  // OUTPUT CHECK
  // Called mid-cycle, when the outputs of cycle n are stable. det_result must also hold
  // its value between results, which keeps the wires to the spine quiet. It may take any
  // value while a reset is sampled, and holds it from the cycle after. Where the vectors
  // give that value, it is checked too: the reset opens every stage's clock gate, so each
  // reset edge moves the whole pipeline by one stage.
  task automatic check_outputs(input int n);
    pending_t head;

    if (reset_sampled) begin
      reset_sampled = 1'b0;
      holding       = 1'b1;
      held_result   = det_result;
      if (reset_checked) begin
        reset_checked = 1'b0;
        flushed++;
        if (det_result !== reset_expected) begin
          fail($sformatf("cycle %0d: det_result %011h after a reset edge, expected %011h",
                         n, det_result, reset_expected));
        end
      end
    end
    if (!det_valid && holding && det_result !== held_result) begin
      fail($sformatf("cycle %0d: det_result changed without det_valid", n));
    end
    if (det_valid) begin
      holding     = 1'b1;
      held_result = det_result;
      if (pending.size() == 0) begin
        fail($sformatf("cycle %0d: det_valid with no window in flight", n));
      end else begin
        head = pending.pop_front();
        checked++;
        if (head.cycle + TILE_LATENCY != n) begin
          fail($sformatf("cycle %0d: result of the window of cycle %0d after %0d cycles",
                         n, head.cycle, n - head.cycle));
        end
        if (det_result !== head.result) begin
          fail($sformatf("cycle %0d: window of cycle %0d gave %011h, expected %011h",
                         n, head.cycle, det_result, head.result));
        end
      end
    end else if (pending.size() > 0 && pending[0].cycle + TILE_LATENCY <= n) begin
      fail($sformatf("cycle %0d: no result for the window of cycle %0d", n, pending[0].cycle));
      void'(pending.pop_front());
    end
  endtask

  // STIMULUS
  task automatic apply(input cycle_t entry, input int n);
    dsp_rst_n  = entry.rst_n;
    win_valid  = entry.valid;
    win_bank   = entry.bank;
    win_sample = entry.sample;
    win_dfe    = entry.dfe;
    cfg_write  = entry.write;
    cfg_bank   = entry.write_bank;
    cfg_level  = entry.level;
    if (!entry.rst_n) begin
      dropped += pending.size();
      pending.delete();
      holding        = 1'b0;
      reset_sampled  = 1'b1;
      reset_checked  = entry.after_reset;
      reset_expected = entry.expected;
    end else if (entry.valid) begin
      pending.push_back('{result: entry.expected, cycle: n});
      offered++;
    end
  endtask

  initial begin
    string  path;
    cycle_t idle;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/tile/windows.txt";
    end
    read_cases(path);
    $display("%s: %0d cycles", path, cycles.size());

    idle = '{rst_n: 1'b1, valid: 1'b0, bank: 1'b0, sample: '0, dfe: '0, write: 1'b0,
             write_bank: 1'b0, level: '0, expected: '0, after_reset: 1'b0};
    apply('{rst_n: 1'b0, valid: 1'b0, bank: 1'b0, sample: '0, dfe: '0, write: 1'b0,
            write_bank: 1'b0, level: '0, expected: '0, after_reset: 1'b0}, -1);
    for (int n = 0; n < cycles.size() + DRAIN; n++) begin
      @(negedge dsp_clk);
      check_outputs(n);
      apply((n < cycles.size()) ? cycles[n] : idle, n);
    end

    if (pending.size() != 0) begin
      fail($sformatf("%0d windows without a result", pending.size()));
    end
    $display("windows offered %0d, checked %0d, dropped by reset %0d, results after a reset edge %0d, errors %0d",
             offered, checked, dropped, flushed, errors);
    if (errors == 0 && checked > 0 && checked == offered - dropped) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #500us;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

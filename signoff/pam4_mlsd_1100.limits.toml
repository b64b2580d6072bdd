kind = "block"
kit = "asap7"
cells = 32000                      # own cells, tiles aside: twice the 16,000 planned

[timing]
max_delay_ns = 0.909               # crossings and asynchronous inputs, one dsp_clk period

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz speed grade, the longest period allowed

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on both clock ports

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["eq_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]             # equalizer adjacent, its delay unchanged at the faster clock

[[timing.port]]
name = ["cw_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]             # FEC alignment lock, across a channel

[[timing.port]]
name = ["fec_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.45]            # FEC across a channel
load_ff = 20

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0                  # top's share of 3% per rail; each tile keeps 1.0%

[power]
macro_mw.fakeregfile_128x64 = 2.2  # 2.0 mW at 1.0 GHz, scaled by the clock
macro_mw.fakeram_256x64 = 1.65     # 1.5 mW at 1.0 GHz, scaled by the clock

[[goal]]
figure = "bench_symbols_per_cycle"     # FIGURE symbols_per_cycle, sustained workload
min = 32

[[goal]]
figure = "bench_latency_cycles"        # FIGURE latency_cycles: eq_* port to buffer write, worst beat
max = 34

[[goal]]
figure = "bench_exit_cycles"           # FIGURE exit_cycles: last buffer write to first output beat, worst codeword
max = 8

[[goal]]
figure = "die_area_um2"                # the 1.0 GHz top's outline, so the grade is a drop-in
max = 100000

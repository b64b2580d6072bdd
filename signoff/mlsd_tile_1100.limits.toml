kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000 planned

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz speed grade, the longest period allowed

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0                  # tile's share of 3% per rail; the top keeps 2.0%

[[goal]]
figure = "die_area_um2"                # the 1.0 GHz tile's outline, so the grade is a drop-in
max = 8350

include = "signoff/mlsd_tile_1100.limits.toml"
design = "designs/mlsd_tile_1100.json"

# The 1.1 GHz speed grade of the tile, in the 1.0 GHz tile's outline (flow/tile/grade_1100.mk)
[files]
synth = "build/tile_1100/synth/mlsd_tile.v"
def = "build/tile_1100/results/asap7/mlsd_tile/base/6_final.def"
gds = "build/tile_1100/results/asap7/mlsd_tile/base/6_final.gds"

# GOALS
# The grade's power, release 1.3's 12.77 mW scaled by the clock to 14.05 mW with some margin
[[goal]]
figure = "power_mw"
max = 15.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile.shift.sdc"]

# PORT BUDGETS
# The tile's own budgets against the spine, counted from the mean clock arrival.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["win_*"]
modes = ["func", "shift"]
input_ns = [0.015, 0.40]           # spine feeder registers beside the tile, 20.9 ps or more at FF

[[timing.port]]
name = ["cfg_*", "dsp_rst_n"]
modes = ["func", "shift"]
input_ns = [0.040, 0.40]           # level and reset registers of the spine, 50 ps or more at FF

[[timing.port]]
name = ["det_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.50]            # spine capture registers beside the tile

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "every flip-flop is swapped for its scan twin after the floorplan and the four chains are stitched after the first global placement; the RTL ties scan_out low"

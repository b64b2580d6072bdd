include = "signoff/mlsd_tile.limits.toml"
design = "designs/mlsd_tile.json"

[files]
synth = "build/tile/synth/mlsd_tile.v"
def = "build/tile/results/asap7/mlsd_tile/base/6_final.def"
gds = "build/tile/results/asap7/mlsd_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile.func.sdc"]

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

include = "signoff/pam4_mlsd.limits.toml"
design = "designs/pam4_mlsd.json"
patience = 3

[files]
synth = "build/top/synth/pam4_mlsd.v"
def = "build/top/results/asap7/pam4_mlsd/base/6_final.def"
gds = "build/top/results/asap7/pam4_mlsd/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pam4_mlsd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pam4_mlsd.shift.sdc"]

# MACROS
# The SRAMs have a typical view only; their timing is an estimate
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "mlsd_tile"
lef = "build/tile/views/mlsd_tile.lef"
gds = "build/tile/results/asap7/mlsd_tile/base/6_final.gds"
lib = { slow = "build/tile/views/mlsd_tile_slow.lib", typical = "build/tile/views/mlsd_tile_typ.lib", fast = "build/tile/views/mlsd_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "resets assert asynchronously and release through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "ahb_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets released while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_cfg_regs.cfg_request*", "u_control.u_cfg_load.cfg_acknowledge*", "u_control.u_cfg_load.dsp_ready*",
        "u_control.u_read_ahb.read_request*", "u_control.u_read_dsp.read_acknowledge*"]
reason = "four-phase handshake levels and the dsp ready level, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_cfg_regs.commit_copy*", "u_control.u_read_ahb.read_address*", "u_control.u_read_dsp.read_word*"]
reason = "held while the request or acknowledge is high, and taken only after it has been synchronized"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own chains are stitched after the first global placement, and scan_out[36:32] is tied low in the RTL"

# POWER
# Feed points stand for a bump array of 54 um by 57 um for each rail, the VSS
# bumps set 30 um east of the VDD ones: three points on the M9 strap under
# each 16 um bump. They follow the grid of flow/top/pdn.tcl on the present
# die and move with it.
[power]
sources.VDD = [
  ["M9", 7.68, 22.5], ["M9", 7.68, 28.5], ["M9", 7.68, 34.5], ["M9", 7.68, 79.6], ["M9", 7.68, 85.6], ["M9", 7.68, 91.6],
  ["M9", 7.68, 136.7], ["M9", 7.68, 142.7], ["M9", 7.68, 148.7], ["M9", 61.68, 22.5], ["M9", 61.68, 28.5], ["M9", 61.68, 34.5],
  ["M9", 61.68, 79.6], ["M9", 61.68, 85.6], ["M9", 61.68, 91.6], ["M9", 61.68, 136.7], ["M9", 61.68, 142.7], ["M9", 61.68, 148.7],
  ["M9", 115.68, 22.5], ["M9", 115.68, 28.5], ["M9", 115.68, 34.5], ["M9", 115.68, 79.6], ["M9", 115.68, 85.6], ["M9", 115.68, 91.6],
  ["M9", 115.68, 136.7], ["M9", 115.68, 142.7], ["M9", 115.68, 148.7], ["M9", 169.68, 22.5], ["M9", 169.68, 28.5], ["M9", 169.68, 34.5],
  ["M9", 169.68, 79.6], ["M9", 169.68, 85.6], ["M9", 169.68, 91.6], ["M9", 169.68, 136.7], ["M9", 169.68, 142.7], ["M9", 169.68, 148.7],
  ["M9", 223.68, 22.5], ["M9", 223.68, 28.5], ["M9", 223.68, 34.5], ["M9", 223.68, 79.6], ["M9", 223.68, 85.6], ["M9", 223.68, 91.6],
  ["M9", 223.68, 136.7], ["M9", 223.68, 142.7], ["M9", 223.68, 148.7], ["M9", 277.68, 22.5], ["M9", 277.68, 28.5], ["M9", 277.68, 34.5],
  ["M9", 277.68, 79.6], ["M9", 277.68, 85.6], ["M9", 277.68, 91.6], ["M9", 277.68, 136.7], ["M9", 277.68, 142.7], ["M9", 277.68, 148.7],
  ["M9", 331.68, 22.5], ["M9", 331.68, 28.5], ["M9", 331.68, 34.5], ["M9", 331.68, 79.6], ["M9", 331.68, 85.6], ["M9", 331.68, 91.6],
  ["M9", 331.68, 136.7], ["M9", 331.68, 142.7], ["M9", 331.68, 148.7], ["M9", 385.68, 22.5], ["M9", 385.68, 28.5], ["M9", 385.68, 34.5],
  ["M9", 385.68, 79.6], ["M9", 385.68, 85.6], ["M9", 385.68, 91.6], ["M9", 385.68, 136.7], ["M9", 385.68, 142.7], ["M9", 385.68, 148.7],
  ["M9", 439.68, 22.5], ["M9", 439.68, 28.5], ["M9", 439.68, 34.5], ["M9", 439.68, 79.6], ["M9", 439.68, 85.6], ["M9", 439.68, 91.6],
  ["M9", 439.68, 136.7], ["M9", 439.68, 142.7], ["M9", 439.68, 148.7], ["M9", 493.68, 22.5], ["M9", 493.68, 28.5], ["M9", 493.68, 34.5],
  ["M9", 493.68, 79.6], ["M9", 493.68, 85.6], ["M9", 493.68, 91.6], ["M9", 493.68, 136.7], ["M9", 493.68, 142.7], ["M9", 493.68, 148.7],
  ["M9", 547.68, 22.5], ["M9", 547.68, 28.5], ["M9", 547.68, 34.5], ["M9", 547.68, 79.6], ["M9", 547.68, 85.6], ["M9", 547.68, 91.6],
  ["M9", 547.68, 136.7], ["M9", 547.68, 142.7], ["M9", 547.68, 148.7],
]
sources.VSS = [
  ["M9", 37.48, 22.5], ["M9", 37.48, 28.5], ["M9", 37.48, 34.5], ["M9", 37.48, 79.6], ["M9", 37.48, 85.6], ["M9", 37.48, 91.6],
  ["M9", 37.48, 136.7], ["M9", 37.48, 142.7], ["M9", 37.48, 148.7], ["M9", 91.48, 22.5], ["M9", 91.48, 28.5], ["M9", 91.48, 34.5],
  ["M9", 91.48, 79.6], ["M9", 91.48, 85.6], ["M9", 91.48, 91.6], ["M9", 91.48, 136.7], ["M9", 91.48, 142.7], ["M9", 91.48, 148.7],
  ["M9", 145.48, 22.5], ["M9", 145.48, 28.5], ["M9", 145.48, 34.5], ["M9", 145.48, 79.6], ["M9", 145.48, 85.6], ["M9", 145.48, 91.6],
  ["M9", 145.48, 136.7], ["M9", 145.48, 142.7], ["M9", 145.48, 148.7], ["M9", 199.48, 22.5], ["M9", 199.48, 28.5], ["M9", 199.48, 34.5],
  ["M9", 199.48, 79.6], ["M9", 199.48, 85.6], ["M9", 199.48, 91.6], ["M9", 199.48, 136.7], ["M9", 199.48, 142.7], ["M9", 199.48, 148.7],
  ["M9", 253.48, 22.5], ["M9", 253.48, 28.5], ["M9", 253.48, 34.5], ["M9", 253.48, 79.6], ["M9", 253.48, 85.6], ["M9", 253.48, 91.6],
  ["M9", 253.48, 136.7], ["M9", 253.48, 142.7], ["M9", 253.48, 148.7], ["M9", 307.48, 22.5], ["M9", 307.48, 28.5], ["M9", 307.48, 34.5],
  ["M9", 307.48, 79.6], ["M9", 307.48, 85.6], ["M9", 307.48, 91.6], ["M9", 307.48, 136.7], ["M9", 307.48, 142.7], ["M9", 307.48, 148.7],
  ["M9", 361.48, 22.5], ["M9", 361.48, 28.5], ["M9", 361.48, 34.5], ["M9", 361.48, 79.6], ["M9", 361.48, 85.6], ["M9", 361.48, 91.6],
  ["M9", 361.48, 136.7], ["M9", 361.48, 142.7], ["M9", 361.48, 148.7], ["M9", 415.48, 22.5], ["M9", 415.48, 28.5], ["M9", 415.48, 34.5],
  ["M9", 415.48, 79.6], ["M9", 415.48, 85.6], ["M9", 415.48, 91.6], ["M9", 415.48, 136.7], ["M9", 415.48, 142.7], ["M9", 415.48, 148.7],
  ["M9", 469.48, 22.5], ["M9", 469.48, 28.5], ["M9", 469.48, 34.5], ["M9", 469.48, 79.6], ["M9", 469.48, 85.6], ["M9", 469.48, 91.6],
  ["M9", 469.48, 136.7], ["M9", 469.48, 142.7], ["M9", 469.48, 148.7], ["M9", 523.48, 22.5], ["M9", 523.48, 28.5], ["M9", 523.48, 34.5],
  ["M9", 523.48, 79.6], ["M9", 523.48, 85.6], ["M9", 523.48, 91.6], ["M9", 523.48, 136.7], ["M9", 523.48, 142.7], ["M9", 523.48, 148.7],
]

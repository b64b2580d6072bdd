include = "signoff/pam4_mlsd.limits.toml"
design = "designs/pam4_mlsd.json"
patience = 3

# The layout is the routed top after its scripted ECO (flow/top/eco.tcl)
[files]
synth = "build/top/synth/pam4_mlsd.v"
def = "build/top/results/asap7/pam4_mlsd/eco/6_final.def"
gds = "build/top/results/asap7/pam4_mlsd/eco/6_final.gds"

# FAULTS
# The accumulator with its carry into bit 3 cut. Most runs count well past 8 erased symbols.
[[fault]]
patch = "tests/faults/erased_carry.patch"
build = "make eco-sources"
fails = "bench"

# The accumulator with its carry into bit 11 cut. Only the params run counts past 2047.
[[fault]]
patch = "tests/faults/erased_carry_high.patch"
build = "make eco-sources"
fails = "bench"

# The read request through a third flop, and through one flop. Either moves every dsp-side
# read's fetch by one cycle, which the hist run's aimed HIST0 reads see.
[[fault]]
patch = "tests/faults/read_request_three_stages.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_request_one_stage.patch"
build = "make eco-sources"
fails = "bench"

# The dsp side's ready level raised at the first dsp_clk edge after its reset, seven cycles
# early. Every run's DSP_READY timing monitor sees COMMIT.DSP_READY read 1 too soon.
[[fault]]
patch = "tests/faults/dsp_ready_early.patch"
build = "make eco-sources"
fails = "bench"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pam4_mlsd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pam4_mlsd.shift.sdc"]

# MACROS
# The SRAMs have a typical view only; their timing is an estimate. The layout reads the buffer
# SRAM with its M4 obstruction closed up to the pin edge, and the tile with its M5 and M6
# obstructions at minimum width for spacing, so these are the abstracts named here.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/top/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "mlsd_tile"
lef = "build/top/mlsd_tile.lef"
gds = "build/tile/results/asap7/mlsd_tile/base/6_final.gds"
lib = { slow = "build/tile/views/mlsd_tile_slow.lib", typical = "build/tile/views/mlsd_tile_typ.lib", fast = "build/tile/views/mlsd_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "resets assert asynchronously and release through reset_sync in their own domain"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
         "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
         "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
         "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
         "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "accesses are served as words, so the byte address, size, burst type and protection are ignored; htrans[1] alone tells an active transfer, and no register field is wider than 7 bits"

# POWER
# Feed points stand for a bump array of 54 um by 57 um for each rail, the VSS
# bumps set 30 um east of the VDD ones: three points on each M9 strap of the
# rail that lies under a 16 um bump. They follow the grid of flow/top/pdn.tcl
# on the present die and move with it.
[power]
sources.VDD = [
  ["M9", 7.68, 22.5], ["M9", 7.68, 28.5], ["M9", 7.68, 34.5], ["M9", 7.68, 79.6], ["M9", 7.68, 85.6], ["M9", 7.68, 91.6],
  ["M9", 7.68, 136.7], ["M9", 7.68, 142.7], ["M9", 7.68, 148.7], ["M9", 13.08, 22.5], ["M9", 13.08, 28.5], ["M9", 13.08, 34.5],
  ["M9", 13.08, 79.6], ["M9", 13.08, 85.6], ["M9", 13.08, 91.6], ["M9", 13.08, 136.7], ["M9", 13.08, 142.7], ["M9", 13.08, 148.7],
  ["M9", 56.28, 22.5], ["M9", 56.28, 28.5], ["M9", 56.28, 34.5], ["M9", 56.28, 79.6], ["M9", 56.28, 85.6], ["M9", 56.28, 91.6],
  ["M9", 56.28, 136.7], ["M9", 56.28, 142.7], ["M9", 56.28, 148.7], ["M9", 61.68, 22.5], ["M9", 61.68, 28.5], ["M9", 61.68, 34.5],
  ["M9", 61.68, 79.6], ["M9", 61.68, 85.6], ["M9", 61.68, 91.6], ["M9", 61.68, 136.7], ["M9", 61.68, 142.7], ["M9", 61.68, 148.7],
  ["M9", 67.08, 22.5], ["M9", 67.08, 28.5], ["M9", 67.08, 34.5], ["M9", 67.08, 79.6], ["M9", 67.08, 85.6], ["M9", 67.08, 91.6],
  ["M9", 67.08, 136.7], ["M9", 67.08, 142.7], ["M9", 67.08, 148.7], ["M9", 110.28, 22.5], ["M9", 110.28, 28.5], ["M9", 110.28, 34.5],
  ["M9", 110.28, 79.6], ["M9", 110.28, 85.6], ["M9", 110.28, 91.6], ["M9", 110.28, 136.7], ["M9", 110.28, 142.7], ["M9", 110.28, 148.7],
  ["M9", 115.68, 22.5], ["M9", 115.68, 28.5], ["M9", 115.68, 34.5], ["M9", 115.68, 79.6], ["M9", 115.68, 85.6], ["M9", 115.68, 91.6],
  ["M9", 115.68, 136.7], ["M9", 115.68, 142.7], ["M9", 115.68, 148.7], ["M9", 121.08, 22.5], ["M9", 121.08, 28.5], ["M9", 121.08, 34.5],
  ["M9", 121.08, 79.6], ["M9", 121.08, 85.6], ["M9", 121.08, 91.6], ["M9", 121.08, 136.7], ["M9", 121.08, 142.7], ["M9", 121.08, 148.7],
  ["M9", 164.28, 22.5], ["M9", 164.28, 28.5], ["M9", 164.28, 34.5], ["M9", 164.28, 79.6], ["M9", 164.28, 85.6], ["M9", 164.28, 91.6],
  ["M9", 164.28, 136.7], ["M9", 164.28, 142.7], ["M9", 164.28, 148.7], ["M9", 169.68, 22.5], ["M9", 169.68, 28.5], ["M9", 169.68, 34.5],
  ["M9", 169.68, 79.6], ["M9", 169.68, 85.6], ["M9", 169.68, 91.6], ["M9", 169.68, 136.7], ["M9", 169.68, 142.7], ["M9", 169.68, 148.7],
  ["M9", 175.08, 22.5], ["M9", 175.08, 28.5], ["M9", 175.08, 34.5], ["M9", 175.08, 79.6], ["M9", 175.08, 85.6], ["M9", 175.08, 91.6],
  ["M9", 175.08, 136.7], ["M9", 175.08, 142.7], ["M9", 175.08, 148.7], ["M9", 218.28, 22.5], ["M9", 218.28, 28.5], ["M9", 218.28, 34.5],
  ["M9", 218.28, 79.6], ["M9", 218.28, 85.6], ["M9", 218.28, 91.6], ["M9", 218.28, 136.7], ["M9", 218.28, 142.7], ["M9", 218.28, 148.7],
  ["M9", 223.68, 22.5], ["M9", 223.68, 28.5], ["M9", 223.68, 34.5], ["M9", 223.68, 79.6], ["M9", 223.68, 85.6], ["M9", 223.68, 91.6],
  ["M9", 223.68, 136.7], ["M9", 223.68, 142.7], ["M9", 223.68, 148.7], ["M9", 229.08, 22.5], ["M9", 229.08, 28.5], ["M9", 229.08, 34.5],
  ["M9", 229.08, 79.6], ["M9", 229.08, 85.6], ["M9", 229.08, 91.6], ["M9", 229.08, 136.7], ["M9", 229.08, 142.7], ["M9", 229.08, 148.7],
  ["M9", 272.28, 22.5], ["M9", 272.28, 28.5], ["M9", 272.28, 34.5], ["M9", 272.28, 79.6], ["M9", 272.28, 85.6], ["M9", 272.28, 91.6],
  ["M9", 272.28, 136.7], ["M9", 272.28, 142.7], ["M9", 272.28, 148.7], ["M9", 277.68, 22.5], ["M9", 277.68, 28.5], ["M9", 277.68, 34.5],
  ["M9", 277.68, 79.6], ["M9", 277.68, 85.6], ["M9", 277.68, 91.6], ["M9", 277.68, 136.7], ["M9", 277.68, 142.7], ["M9", 277.68, 148.7],
  ["M9", 283.08, 22.5], ["M9", 283.08, 28.5], ["M9", 283.08, 34.5], ["M9", 283.08, 79.6], ["M9", 283.08, 85.6], ["M9", 283.08, 91.6],
  ["M9", 283.08, 136.7], ["M9", 283.08, 142.7], ["M9", 283.08, 148.7], ["M9", 326.28, 22.5], ["M9", 326.28, 28.5], ["M9", 326.28, 34.5],
  ["M9", 326.28, 79.6], ["M9", 326.28, 85.6], ["M9", 326.28, 91.6], ["M9", 326.28, 136.7], ["M9", 326.28, 142.7], ["M9", 326.28, 148.7],
  ["M9", 331.68, 22.5], ["M9", 331.68, 28.5], ["M9", 331.68, 34.5], ["M9", 331.68, 79.6], ["M9", 331.68, 85.6], ["M9", 331.68, 91.6],
  ["M9", 331.68, 136.7], ["M9", 331.68, 142.7], ["M9", 331.68, 148.7], ["M9", 337.08, 22.5], ["M9", 337.08, 28.5], ["M9", 337.08, 34.5],
  ["M9", 337.08, 79.6], ["M9", 337.08, 85.6], ["M9", 337.08, 91.6], ["M9", 337.08, 136.7], ["M9", 337.08, 142.7], ["M9", 337.08, 148.7],
  ["M9", 380.28, 22.5], ["M9", 380.28, 28.5], ["M9", 380.28, 34.5], ["M9", 380.28, 79.6], ["M9", 380.28, 85.6], ["M9", 380.28, 91.6],
  ["M9", 380.28, 136.7], ["M9", 380.28, 142.7], ["M9", 380.28, 148.7], ["M9", 385.68, 22.5], ["M9", 385.68, 28.5], ["M9", 385.68, 34.5],
  ["M9", 385.68, 79.6], ["M9", 385.68, 85.6], ["M9", 385.68, 91.6], ["M9", 385.68, 136.7], ["M9", 385.68, 142.7], ["M9", 385.68, 148.7],
  ["M9", 391.08, 22.5], ["M9", 391.08, 28.5], ["M9", 391.08, 34.5], ["M9", 391.08, 79.6], ["M9", 391.08, 85.6], ["M9", 391.08, 91.6],
  ["M9", 391.08, 136.7], ["M9", 391.08, 142.7], ["M9", 391.08, 148.7], ["M9", 434.28, 22.5], ["M9", 434.28, 28.5], ["M9", 434.28, 34.5],
  ["M9", 434.28, 79.6], ["M9", 434.28, 85.6], ["M9", 434.28, 91.6], ["M9", 434.28, 136.7], ["M9", 434.28, 142.7], ["M9", 434.28, 148.7],
  ["M9", 439.68, 22.5], ["M9", 439.68, 28.5], ["M9", 439.68, 34.5], ["M9", 439.68, 79.6], ["M9", 439.68, 85.6], ["M9", 439.68, 91.6],
  ["M9", 439.68, 136.7], ["M9", 439.68, 142.7], ["M9", 439.68, 148.7], ["M9", 445.08, 22.5], ["M9", 445.08, 28.5], ["M9", 445.08, 34.5],
  ["M9", 445.08, 79.6], ["M9", 445.08, 85.6], ["M9", 445.08, 91.6], ["M9", 445.08, 136.7], ["M9", 445.08, 142.7], ["M9", 445.08, 148.7],
  ["M9", 488.28, 22.5], ["M9", 488.28, 28.5], ["M9", 488.28, 34.5], ["M9", 488.28, 79.6], ["M9", 488.28, 85.6], ["M9", 488.28, 91.6],
  ["M9", 488.28, 136.7], ["M9", 488.28, 142.7], ["M9", 488.28, 148.7], ["M9", 493.68, 22.5], ["M9", 493.68, 28.5], ["M9", 493.68, 34.5],
  ["M9", 493.68, 79.6], ["M9", 493.68, 85.6], ["M9", 493.68, 91.6], ["M9", 493.68, 136.7], ["M9", 493.68, 142.7], ["M9", 493.68, 148.7],
  ["M9", 499.08, 22.5], ["M9", 499.08, 28.5], ["M9", 499.08, 34.5], ["M9", 499.08, 79.6], ["M9", 499.08, 85.6], ["M9", 499.08, 91.6],
  ["M9", 499.08, 136.7], ["M9", 499.08, 142.7], ["M9", 499.08, 148.7], ["M9", 542.28, 22.5], ["M9", 542.28, 28.5], ["M9", 542.28, 34.5],
  ["M9", 542.28, 79.6], ["M9", 542.28, 85.6], ["M9", 542.28, 91.6], ["M9", 542.28, 136.7], ["M9", 542.28, 142.7], ["M9", 542.28, 148.7],
  ["M9", 547.68, 22.5], ["M9", 547.68, 28.5], ["M9", 547.68, 34.5], ["M9", 547.68, 79.6], ["M9", 547.68, 85.6], ["M9", 547.68, 91.6],
  ["M9", 547.68, 136.7], ["M9", 547.68, 142.7], ["M9", 547.68, 148.7], ["M9", 553.08, 22.5], ["M9", 553.08, 28.5], ["M9", 553.08, 34.5],
  ["M9", 553.08, 79.6], ["M9", 553.08, 85.6], ["M9", 553.08, 91.6], ["M9", 553.08, 136.7], ["M9", 553.08, 142.7], ["M9", 553.08, 148.7],
]
sources.VSS = [
  ["M9", 32.08, 22.5], ["M9", 32.08, 28.5], ["M9", 32.08, 34.5], ["M9", 32.08, 79.6], ["M9", 32.08, 85.6], ["M9", 32.08, 91.6],
  ["M9", 32.08, 136.7], ["M9", 32.08, 142.7], ["M9", 32.08, 148.7], ["M9", 37.48, 22.5], ["M9", 37.48, 28.5], ["M9", 37.48, 34.5],
  ["M9", 37.48, 79.6], ["M9", 37.48, 85.6], ["M9", 37.48, 91.6], ["M9", 37.48, 136.7], ["M9", 37.48, 142.7], ["M9", 37.48, 148.7],
  ["M9", 42.88, 22.5], ["M9", 42.88, 28.5], ["M9", 42.88, 34.5], ["M9", 42.88, 79.6], ["M9", 42.88, 85.6], ["M9", 42.88, 91.6],
  ["M9", 42.88, 136.7], ["M9", 42.88, 142.7], ["M9", 42.88, 148.7], ["M9", 86.08, 22.5], ["M9", 86.08, 28.5], ["M9", 86.08, 34.5],
  ["M9", 86.08, 79.6], ["M9", 86.08, 85.6], ["M9", 86.08, 91.6], ["M9", 86.08, 136.7], ["M9", 86.08, 142.7], ["M9", 86.08, 148.7],
  ["M9", 91.48, 22.5], ["M9", 91.48, 28.5], ["M9", 91.48, 34.5], ["M9", 91.48, 79.6], ["M9", 91.48, 85.6], ["M9", 91.48, 91.6],
  ["M9", 91.48, 136.7], ["M9", 91.48, 142.7], ["M9", 91.48, 148.7], ["M9", 96.88, 22.5], ["M9", 96.88, 28.5], ["M9", 96.88, 34.5],
  ["M9", 96.88, 79.6], ["M9", 96.88, 85.6], ["M9", 96.88, 91.6], ["M9", 96.88, 136.7], ["M9", 96.88, 142.7], ["M9", 96.88, 148.7],
  ["M9", 140.08, 22.5], ["M9", 140.08, 28.5], ["M9", 140.08, 34.5], ["M9", 140.08, 79.6], ["M9", 140.08, 85.6], ["M9", 140.08, 91.6],
  ["M9", 140.08, 136.7], ["M9", 140.08, 142.7], ["M9", 140.08, 148.7], ["M9", 145.48, 22.5], ["M9", 145.48, 28.5], ["M9", 145.48, 34.5],
  ["M9", 145.48, 79.6], ["M9", 145.48, 85.6], ["M9", 145.48, 91.6], ["M9", 145.48, 136.7], ["M9", 145.48, 142.7], ["M9", 145.48, 148.7],
  ["M9", 150.88, 22.5], ["M9", 150.88, 28.5], ["M9", 150.88, 34.5], ["M9", 150.88, 79.6], ["M9", 150.88, 85.6], ["M9", 150.88, 91.6],
  ["M9", 150.88, 136.7], ["M9", 150.88, 142.7], ["M9", 150.88, 148.7], ["M9", 194.08, 22.5], ["M9", 194.08, 28.5], ["M9", 194.08, 34.5],
  ["M9", 194.08, 79.6], ["M9", 194.08, 85.6], ["M9", 194.08, 91.6], ["M9", 194.08, 136.7], ["M9", 194.08, 142.7], ["M9", 194.08, 148.7],
  ["M9", 199.48, 22.5], ["M9", 199.48, 28.5], ["M9", 199.48, 34.5], ["M9", 199.48, 79.6], ["M9", 199.48, 85.6], ["M9", 199.48, 91.6],
  ["M9", 199.48, 136.7], ["M9", 199.48, 142.7], ["M9", 199.48, 148.7], ["M9", 204.88, 22.5], ["M9", 204.88, 28.5], ["M9", 204.88, 34.5],
  ["M9", 204.88, 79.6], ["M9", 204.88, 85.6], ["M9", 204.88, 91.6], ["M9", 204.88, 136.7], ["M9", 204.88, 142.7], ["M9", 204.88, 148.7],
  ["M9", 248.08, 22.5], ["M9", 248.08, 28.5], ["M9", 248.08, 34.5], ["M9", 248.08, 79.6], ["M9", 248.08, 85.6], ["M9", 248.08, 91.6],
  ["M9", 248.08, 136.7], ["M9", 248.08, 142.7], ["M9", 248.08, 148.7], ["M9", 253.48, 22.5], ["M9", 253.48, 28.5], ["M9", 253.48, 34.5],
  ["M9", 253.48, 79.6], ["M9", 253.48, 85.6], ["M9", 253.48, 91.6], ["M9", 253.48, 136.7], ["M9", 253.48, 142.7], ["M9", 253.48, 148.7],
  ["M9", 258.88, 22.5], ["M9", 258.88, 28.5], ["M9", 258.88, 34.5], ["M9", 258.88, 79.6], ["M9", 258.88, 85.6], ["M9", 258.88, 91.6],
  ["M9", 258.88, 136.7], ["M9", 258.88, 142.7], ["M9", 258.88, 148.7], ["M9", 302.08, 22.5], ["M9", 302.08, 28.5], ["M9", 302.08, 34.5],
  ["M9", 302.08, 79.6], ["M9", 302.08, 85.6], ["M9", 302.08, 91.6], ["M9", 302.08, 136.7], ["M9", 302.08, 142.7], ["M9", 302.08, 148.7],
  ["M9", 307.48, 22.5], ["M9", 307.48, 28.5], ["M9", 307.48, 34.5], ["M9", 307.48, 79.6], ["M9", 307.48, 85.6], ["M9", 307.48, 91.6],
  ["M9", 307.48, 136.7], ["M9", 307.48, 142.7], ["M9", 307.48, 148.7], ["M9", 312.88, 22.5], ["M9", 312.88, 28.5], ["M9", 312.88, 34.5],
  ["M9", 312.88, 79.6], ["M9", 312.88, 85.6], ["M9", 312.88, 91.6], ["M9", 312.88, 136.7], ["M9", 312.88, 142.7], ["M9", 312.88, 148.7],
  ["M9", 356.08, 22.5], ["M9", 356.08, 28.5], ["M9", 356.08, 34.5], ["M9", 356.08, 79.6], ["M9", 356.08, 85.6], ["M9", 356.08, 91.6],
  ["M9", 356.08, 136.7], ["M9", 356.08, 142.7], ["M9", 356.08, 148.7], ["M9", 361.48, 22.5], ["M9", 361.48, 28.5], ["M9", 361.48, 34.5],
  ["M9", 361.48, 79.6], ["M9", 361.48, 85.6], ["M9", 361.48, 91.6], ["M9", 361.48, 136.7], ["M9", 361.48, 142.7], ["M9", 361.48, 148.7],
  ["M9", 366.88, 22.5], ["M9", 366.88, 28.5], ["M9", 366.88, 34.5], ["M9", 366.88, 79.6], ["M9", 366.88, 85.6], ["M9", 366.88, 91.6],
  ["M9", 366.88, 136.7], ["M9", 366.88, 142.7], ["M9", 366.88, 148.7], ["M9", 410.08, 22.5], ["M9", 410.08, 28.5], ["M9", 410.08, 34.5],
  ["M9", 410.08, 79.6], ["M9", 410.08, 85.6], ["M9", 410.08, 91.6], ["M9", 410.08, 136.7], ["M9", 410.08, 142.7], ["M9", 410.08, 148.7],
  ["M9", 415.48, 22.5], ["M9", 415.48, 28.5], ["M9", 415.48, 34.5], ["M9", 415.48, 79.6], ["M9", 415.48, 85.6], ["M9", 415.48, 91.6],
  ["M9", 415.48, 136.7], ["M9", 415.48, 142.7], ["M9", 415.48, 148.7], ["M9", 420.88, 22.5], ["M9", 420.88, 28.5], ["M9", 420.88, 34.5],
  ["M9", 420.88, 79.6], ["M9", 420.88, 85.6], ["M9", 420.88, 91.6], ["M9", 420.88, 136.7], ["M9", 420.88, 142.7], ["M9", 420.88, 148.7],
  ["M9", 464.08, 22.5], ["M9", 464.08, 28.5], ["M9", 464.08, 34.5], ["M9", 464.08, 79.6], ["M9", 464.08, 85.6], ["M9", 464.08, 91.6],
  ["M9", 464.08, 136.7], ["M9", 464.08, 142.7], ["M9", 464.08, 148.7], ["M9", 469.48, 22.5], ["M9", 469.48, 28.5], ["M9", 469.48, 34.5],
  ["M9", 469.48, 79.6], ["M9", 469.48, 85.6], ["M9", 469.48, 91.6], ["M9", 469.48, 136.7], ["M9", 469.48, 142.7], ["M9", 469.48, 148.7],
  ["M9", 474.88, 22.5], ["M9", 474.88, 28.5], ["M9", 474.88, 34.5], ["M9", 474.88, 79.6], ["M9", 474.88, 85.6], ["M9", 474.88, 91.6],
  ["M9", 474.88, 136.7], ["M9", 474.88, 142.7], ["M9", 474.88, 148.7], ["M9", 518.08, 22.5], ["M9", 518.08, 28.5], ["M9", 518.08, 34.5],
  ["M9", 518.08, 79.6], ["M9", 518.08, 85.6], ["M9", 518.08, 91.6], ["M9", 518.08, 136.7], ["M9", 518.08, 142.7], ["M9", 518.08, 148.7],
  ["M9", 523.48, 22.5], ["M9", 523.48, 28.5], ["M9", 523.48, 34.5], ["M9", 523.48, 79.6], ["M9", 523.48, 85.6], ["M9", 523.48, 91.6],
  ["M9", 523.48, 136.7], ["M9", 523.48, 142.7], ["M9", 523.48, 148.7], ["M9", 528.88, 22.5], ["M9", 528.88, 28.5], ["M9", 528.88, 34.5],
  ["M9", 528.88, 79.6], ["M9", 528.88, 85.6], ["M9", 528.88, 91.6], ["M9", 528.88, 136.7], ["M9", 528.88, 142.7], ["M9", 528.88, 148.7],
]

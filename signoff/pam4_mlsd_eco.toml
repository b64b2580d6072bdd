name = "pam4_mlsd_eco"
include = "signoff/pam4_mlsd.limits.toml"
design = "designs/pam4_mlsd_eco.json"
patience = 3

# Release 1.1's routed top with the erased-symbol count added (flow/eco/eco.mk). The design
# reads the patched RTL, testbench and vectors that make eco-sources writes.
[files]
synth = "build/eco/synth/pam4_mlsd.v"
def = "build/top/results/asap7/pam4_mlsd/eco_count/6_final.def"
gds = "build/top/results/asap7/pam4_mlsd/eco_count/6_final.gds"

# FROZEN
[frozen]
start = "build/top/results/asap7/pam4_mlsd/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new registers join the clock tree as sinks of two new leaf buffers. The gates that the
# ECO swept, because the new cones left them driving nothing, are gone from the placement.
except = [
  "u_realign.st_erased_count*", "u_threshold.thr_erased*", "eco_clock_*",
  # SWEPT CELLS, written by scripts/eco_frozen.py --write from the ECO's report
  "_24275_", "_24279_", "_24280_", "_24287_", "_24288_", "_24290_", "_24293_", "_24294_",
  "_24299_", "_24300_", "_24303_", "_24304_", "_24305_", "_24306_", "_24309_", "_24313_",
  "_24315_", "_24316_", "_24317_", "_24321_", "_24323_", "_24328_", "_24329_", "_24330_",
  "_24331_", "_24332_", "_24334_", "_24335_", "_24336_", "_24337_", "_24338_", "_24339_",
  "_24340_", "_24341_", "_24378_", "_24379_", "_24380_", "_24381_", "_24382_", "_24383_",
  "_24384_", "_24385_", "_24386_", "_24387_", "_24388_", "_24389_", "_24390_", "_24391_",
  "_24392_", "_24393_", "_24394_", "_24395_", "_24396_", "_24397_", "_24398_", "_24399_",
  "_24400_", "_24401_", "_24402_", "_24403_", "_24404_", "_24405_", "_24406_", "_24407_",
  "_24408_", "_24424_", "_24425_", "_24426_", "_24427_", "_24428_", "_24429_", "_24430_",
  "_24431_", "_24432_", "_24433_", "_24434_", "_24435_", "_24436_", "_24437_", "_24438_",
  "_24439_", "_24440_", "_24441_", "_24442_", "_24443_", "_24444_", "_24445_", "_24446_",
  "_24447_", "_24448_", "_24449_", "_24450_", "_24451_", "_24472_", "_24473_", "_24474_",
  "_24475_", "_24476_", "_24477_", "_24478_", "_24479_", "_24480_", "_24481_", "_24482_",
  "_24483_", "_24484_", "_24485_", "_24486_", "_24487_", "_24488_", "_24489_", "_24490_",
  "_24491_", "_24492_", "_24493_", "_24494_", "_24495_", "_24496_", "_24497_", "_24498_",
  "_24499_", "_24500_", "_24501_", "_24502_", "_24503_", "_24504_", "_24505_", "_24506_",
  "_24507_", "_24508_", "_24509_", "_24510_", "_24511_", "_24529_", "_24530_", "_24531_",
  "_24532_", "_24533_", "_24534_", "_24535_", "_24536_", "_24537_", "_24538_", "_24539_",
  "_24540_", "_24541_", "_24542_", "_24543_", "_24544_", "_24545_", "_24546_", "_24547_",
  "_24548_", "_24549_", "_24550_", "_24551_", "_24552_", "_24553_", "_24554_", "_24555_",
  "_24556_", "_24557_", "_24558_", "_24559_", "_24560_", "_24561_", "_24656_", "_24657_",
  "_24658_", "_24659_", "_24660_", "_24661_", "_24673_", "_24674_", "_24675_", "_24676_",
  "_24677_", "_24680_", "_24681_", "_24682_", "_24683_", "_24684_", "_24685_", "_24686_",
  "_24687_", "_24688_", "_24689_", "_24690_", "_24691_", "_24692_", "_24695_", "_24696_",
  "_24697_", "_24698_", "_24699_", "_24700_", "_24701_", "_24702_", "_24703_", "_24704_",
  "_24705_", "_25094_", "_25095_", "_25096_", "_25097_", "_25101_", "_25102_", "_25105_",
  "_25109_", "_25110_", "_25111_", "_25112_", "_26670_", "_26671_", "_26672_", "_26673_",
  "_26674_", "_26675_", "_26676_", "_26677_", "_26678_", "_26679_", "_26680_", "_26681_",
  "_26682_", "_30252_", "_30253_", "_30254_", "_30255_", "_30256_", "_30257_", "_30258_",
  "_30259_", "_30260_", "_30261_", "_30262_", "_30263_", "_30264_", "_30265_", "_30266_",
  "_30267_", "_30268_", "_30269_", "_30270_", "_30271_", "_30272_", "_30273_", "_30292_",
  "_30293_", "_30294_", "_30295_", "_30296_", "_30297_", "_30298_", "_30299_", "_30300_",
  "_30301_", "_30302_", "_30303_", "_30304_", "_30305_", "_30306_", "_30307_", "_30308_",
  "_30309_", "_30310_", "_30311_", "_30312_", "_30351_", "_30352_", "_30353_", "_30357_",
  "_30358_", "_30359_", "_30360_", "_30361_", "_30362_", "_30363_", "_30364_", "_30365_",
  "_30366_", "_30367_", "_30368_", "_30369_", "_30370_", "_30371_", "_30372_", "_30373_",
  "_30374_", "_30375_", "_30376_", "_30377_", "_30378_", "_30379_", "_30380_", "_30381_",
  "_30382_", "_30383_", "_30384_", "_30385_", "_30386_", "_30387_", "_30388_", "_30389_",
  "_30390_", "_30391_", "_30392_", "_30393_", "_30394_", "_30395_", "_30396_", "_30397_",
  "_30411_", "_30412_", "_30413_", "_30414_", "_30415_", "_30416_", "_30417_", "_30418_",
  "_30419_", "_30420_", "_30421_", "_30422_", "_30423_", "_30424_", "_30425_", "_30426_",
  "_30427_", "_30428_", "_30429_", "_30430_", "_30431_", "_30432_", "_30433_", "_30434_",
  "_30435_", "_30436_", "_30437_", "_30438_", "_30439_", "_30440_", "_30441_", "_30442_",
  "_30443_", "_30444_", "_30445_", "_30446_", "_30447_", "_30448_", "_30449_", "_30450_",
  "_30451_", "_30452_", "_30453_", "_30454_", "_30455_", "_30456_", "_30457_", "_37829_",
  "_37830_", "_37831_", "_37832_", "_37833_", "_37834_", "_37835_", "_37836_", "_37837_",
  "_37838_", "_39510__1", "_39511__2", "_39512__3", "_39513__4", "_39514__5", "load_slew49037", "load_slew49038",
  "load_slew49039", "load_slew49040", "load_slew49042", "load_slew49043", "load_slew50383", "load_slew50384", "load_slew50385", "load_slew50386",
  "load_slew50387", "load_slew50388", "load_slew50389", "load_slew50410", "load_slew50434", "load_slew50435", "load_slew50437", "load_slew50441",
  "load_slew50442", "load_slew50694", "load_slew50703", "load_slew50704", "load_slew50705", "load_slew50706", "load_slew50707", "load_slew50708",
  "load_slew50711", "load_slew50712", "remap51728", "remap51729", "remap51730", "remap51731",
  # END OF SWEPT CELLS
]
reason = "new registers of the ECO on new leaf buffers of the clock tree, and gates it swept as they drove nothing"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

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

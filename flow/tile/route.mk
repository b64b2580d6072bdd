# Read by the stages after placement, so that the fast corner and these settings leave the
# placed stages as they are.
include $(dir $(DESIGN_CONFIG))config.mk

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SS_LIBS)
export FAST_LIB_FILES = $(KIT_FF_LIBS)

# CLOCK TREE
export PRE_CTS_TCL = $(TILE_FLOW)/clock_prepare.tcl
# Each gate copy drives at most the SDC's fanout limit of registers. The copies are placed as
# the strongest single-height gate, and once the tree stands each takes the smallest size that
# keeps its registers within the slew aim.
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export CLOCK_GATE_LOADS = 32
export CLOCK_GATE_SIZES = ICGx1_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
# Buffers of the tree's leaves, weakest first
export CLOCK_BUFFER_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Slew aim at the registers in ps, at the slow corner, where edges are about half as slow again
# as at the typical corner of sign-off's limit of 60 ps
export CLOCK_SLEW = 60
# The skew bound keeps the port registers within 30 ps of the mean arrival, as sign-off asks.
# A bound of 20 ps left the tree builder less than the reserve it keeps for legalizing and
# routing, and it then padded the tree with delay buffers and x16 to x24 leaves. The tree is
# built on the port's net alone, so that no buffer level is added below the gate copies.
CLOCK_SKEW = 30
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CLOCK_TREE_BOUNDS) -clk_nets dsp_clk
# Port delays count from the tree's mean arrival, so the constraints are read again once the
# tree stands, and timing is repaired in the hook that does it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl
export CLOCKED_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT)/constraints/mlsd_tile.shift.sdc

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 10                # ps
export HOLD_SLACK_MARGIN = 10                 # ps, some of which the top's flat timing takes

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/common/global_route.tcl
export GLOBAL_ROUTE_SETTINGS_TCL = $(TILE_FLOW)/global_route.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/common/final_spef.tcl

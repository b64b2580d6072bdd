# Read by the stages after placement, so that the fast corner and these settings leave the
# placed stages as they are.
include $(dir $(DESIGN_CONFIG))config.mk

# CORNERS
# Each corner reads the tile's own view of that corner. The SRAMs have a typical view only.
export TILE_FAST_LIB ?= $(PROJECT_ROOT)/build/tile/views/mlsd_tile_fast.lib
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SS_LIBS) $(SRAM_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(KIT_FF_LIBS) $(SRAM_LIBS) $(TILE_FAST_LIB)

# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_prepare.tcl
# The tree is built of LVT buffers. At TT an SLVT buffer draws 15 to 35% more internal energy
# a transition than its LVT twin, and the tree has to reach the tiles' insertion delay anyway.
CLOCK_BUFFERS = $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
# Skew bound and slew aim at the registers, in ps
CLOCK_SKEW = 20
CLOCK_SLEW = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CLOCK_TREE_BOUNDS) -buf_list {$(CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export CLOCKED_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/pam4_mlsd.shift.sdc

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 10                # ps
export HOLD_SLACK_MARGIN = 10                 # ps

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/global_route.tcl
export GLOBAL_ROUTE_SETTINGS_TCL = $(TOP_FLOW_DIR)/global_route_repair.tcl

# FINISH
export TILE_GDS ?= $(PROJECT_ROOT)/build/tile/results/asap7/mlsd_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_spef.tcl

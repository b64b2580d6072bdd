TILE_FLOW := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT := $(abspath $(TILE_FLOW)/../..)
include $(PROJECT)/flow/common/kit.mk

# DESIGN
export DESIGN_NAME = mlsd_tile
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/mlsd_tile.v
export SDC_FILE = $(PROJECT)/constraints/mlsd_tile.func.sdc

# LIBRARIES
export ASAP7_USE_VT = $(KIT_VTS)
export CORNER = WC
# Scan flip-flops are swapped in after synthesis and may be sized like any other cell.
override export DONT_USE_CELLS = $(filter-out SDF*,$(KIT_DONT_USE))

# FLOORPLAN
export TILE_UTILIZATION = 0.54
export TILE_ASPECT = 2
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/m6_straps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/placed.tcl
# Chains visited one clock net at a time once the tree stands
export RESTITCH_CHAINS = 0 1 2 3
# A little above the core's use, which repair raises to about 56%
export PLACE_DENSITY = 0.62

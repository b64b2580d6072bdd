TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
include $(PROJECT_ROOT)/flow/common/kit.mk

export DESIGN_NAME = pam4_mlsd
export PLATFORM = asap7

# DESIGN
export CORNER = WC
export ASAP7_USE_VT = $(KIT_VTS)
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/top/synth/pam4_mlsd.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/pam4_mlsd.func.sdc

# MACROS
# The tile's views come from its own flow; until its abstract exists, an
# estimate of its outline stands in, with no timing view
export TILE_LEF ?= $(PROJECT_ROOT)/build/top/mlsd_tile_estimate.lef
export TILE_SLOW_LIB ?=
export BUFFER_SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_VIEWS = $(BUFFER_SRAM_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LEFS = $(SRAM_VIEWS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_SLOW_LIB)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# DIE_AREA, CORE_AREA and the row halos are derived from the macro outlines by outline.tcl
-include $(WORK_HOME)/outline.mk
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_vias.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
# Scan flip-flops are swapped in after synthesis and may be sized like any other cell
override export DONT_USE_CELLS = $(filter-out SDF*,$(KIT_DONT_USE))

# PLACEMENT
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_chains.tcl
# The router's own settings, kept in the database from the first repair on
export PRE_RESIZE_TCL = $(ROUTER_SETTINGS_TCL)
# The top's own chains, visited one clock net at a time once the tree stands
export RESTITCH_CHAINS = 32 33 34 35 36
export PLACE_DENSITY = 0.55
# Timing-driven placement weights nets by slack but keeps none of its trial repairs. Kept, they
# put 548 BUFx12f on scan_en alone, which the functional mode holds low; the repairs after
# placement buffer by the electrical limits and by the slack of both modes.
export GPL_KEEP_OVERFLOW = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

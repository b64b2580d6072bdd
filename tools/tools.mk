THREADS ?= 8

# SYNTHESIS
# $(call synthesize,TOP,SDC,OUT_DIR,SOURCES)
synthesize = SYNTH_LIBS="$(KIT_SS_LIBS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" SYNTH_THREADS=$(THREADS) \
  gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1

# LAYOUT
# The flow's stages run in the place-and-route tool, from the netlist of synthesis.
# $(call layout,CONFIG,WORK_HOME,TARGETS)
# The tree builder's bounds on skew and slew are options of the router's own. Each level's
# settings give their values as CLOCK_SKEW and CLOCK_SLEW, which the flow's make reads late.
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) OPENROAD_EXE=$(shell command -v laypnr) YOSYS_EXE=$(shell command -v yosys) \
  NUM_CORES=$(THREADS) CLOCK_TREE_BOUNDS='-max_skew $$(CLOCK_SKEW) -max_slew $$(CLOCK_SLEW)' $(3)
# Settings of the router's own for the top, sourced by its first repair after placement.
TOP_ROUTER_SETTINGS := tools/top_router.tcl
# The router's estimates of the top from the tree stage on, sourced by the tree and
# global-route hooks.
TOP_ROUTER_ESTIMATES := tools/top_estimates.tcl
# The ECO's repair and its search of the endpoints it reaches, in the router's own commands.
ECO_REPAIR := tools/eco_repair.tcl
# The metal-only ECO's detailed route and least lengths, in the router's own commands.
METAL_ROUTE := tools/metal_route.tcl
# Own scripts on a saved stage, with the same tool.
LAYOUT_SHELL = laypnr -no_init -no_splash -threads $(THREADS) -exit
# An SDC line that matches nothing is only a warning as the router reads the constraints.
# $(call constraints_matched,LOG)
constraints_matched = ! grep -E '(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|matched nothing)' $(1)

# EQUIVALENCE
# $(call equivalence,WORK,TOP,NETLIST,STAGES,SOURCES,CLOCKS,REMOVED_OUTPUTS,CONSTANTS)
equivalence = EQ_LIBS="$(KIT_SS_LIBS)" EQ_CLOCKS="$(6)" EQ_REMOVE="$(7)" EQ_CONSTANTS="$(8)" THREADS=$(THREADS) \
  tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)

# SIMULATION
# $(call bench,DESIGN_JSON,LOG_DIR): every run of the design's testbench
bench = python3 tools/bench.py $(1) $(2)

# SCAN SHIFT AND RESET SIMULATION
# Four-state, with the flops of a netlist starting unknown. The scripts fill in the file list,
# the testbench top and the seed.
simulation_command = poppy sim -nospecify --threads 2 --build-threads 2 -f {files} --top {top} --seed {seed}
# $(call scan_shift,LEVEL,NETLIST,WORK_DIR,OPTIONS)
scan_shift = SIMULATE="$(simulation_command)" python3 scripts/scan_shift.py $(1) $(2) $(3) $(4)
# $(call reset_x,LEVEL,NETLIST,WORK_DIR,OPTIONS)
reset_x = SIMULATE="$(simulation_command)" python3 scripts/reset_x.py $(1) $(2) $(3) $(4)

# ECO CHANGED POINTS
# $(call eco_points,WORK,OLD_NETLIST,NEW_NETLIST,LIBS)
eco_points = THREADS=$(THREADS) tools/eco_points.sh $(1) $(2) $(3) $(4)

# NETLIST EQUIVALENCE
# $(call netlist_equivalence,WORK,TOP,GOLDEN,CANDIDATE,LIBS,CLOCKS,REMOVED_OUTPUTS,CONSTANTS)
netlist_equivalence = EQ_CLOCKS="$(6)" EQ_REMOVE="$(7)" EQ_CONSTANTS="$(8)" THREADS=$(THREADS) \
  tools/netlist_equivalence.sh $(1) $(2) $(3) $(4) $(5)

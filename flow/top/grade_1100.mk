# 1.1 GHZ SPEED GRADE
# The 1.0 GHz top's settings with the grade's constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/pam4_mlsd_1100.func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/pam4_mlsd_1100.shift.sdc

# ROUTING
# Clock nets at three times the layer spacing from the first route and more hold margin at the
# registers that the crosstalk bound found short, then the scan mode net's buffers and the slew
# of the nets that hold repair touched
export GLOBAL_ROUTE_SETTINGS_TCL = $(TOP_FLOW_DIR)/global_route_1100.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_after_1100.tcl

# SETUP REPAIR
# After the clock tree the threshold unit's path into thr_t stood at -334 ps, and sizing took it
# to -79 ps on five endpoints. Setup repair then buffered its way through 1,577 new buffers, which
# put the grade's own cells at 13.13 mW, over their 13.06 mW bound (run release-11). Without the
# buffering move, sizing, pin swaps, threshold-voltage swaps and logic rebuilding close the same
# path with 650 buffers, and the own cells draw 12.88 mW (run grade-power-1).
export SETUP_MOVE_SEQUENCE = unbuffer,size,swap,vt_swap,remap

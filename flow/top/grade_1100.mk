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

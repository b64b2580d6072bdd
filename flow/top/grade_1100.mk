# 1.1 GHZ SPEED GRADE
# The 1.0 GHz top's settings with the grade's constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/pam4_mlsd_1100.func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/pam4_mlsd_1100.shift.sdc
export GLOBAL_ROUTE_SETTINGS_TCL = $(TOP_FLOW_DIR)/global_route_1100.tcl

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# CONSTRAINTS
# The view carries scan_en arcs for the top's shift mode, so scan_en is timed as data here. The
# derates stay, because the setup and hold checks of the view take them only from here.
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $::env(VIEW_SDC)

# PARASITICS
source $::env(RC)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name mlsd_tile $::env(VIEW_LIB)

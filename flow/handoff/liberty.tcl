foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# CONSTRAINTS
# The view carries scan_en arcs for the shift mode, so scan_en is timed as data here. The
# derates stay, because the view's setup and hold checks take them only from here.
read_spef $::env(SPEF)
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read again, because a net whose load the constraints set keeps the model reduced before them
read_spef $::env(SPEF)

# MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEW_LIB)

# TIMING MODES
# Repair works on the functional mode, which holds scan_en low, and on the shift mode, which
# times scan_en and the chains at the shift clock. The functional constraints are read again as
# a mode of their own, and the stage's SDC keeps them alone.
set ::clock_tree_built 1
read_sdc -mode func $::env(CLOCKED_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

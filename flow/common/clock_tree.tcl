# PORT BUDGETS
# The constraints count port delays from the mean clock arrival at the registers, which exists
# only now that the tree stands. The flow no longer holds SDC_FILE here.
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

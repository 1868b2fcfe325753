source $::env(COMMON_DIR)/helpers.tcl

# port delays follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

repair_timing_helper
::move_off_partitions
detailed_placement
check_placement -verbose

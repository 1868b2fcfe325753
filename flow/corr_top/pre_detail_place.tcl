source $::env(COMMON_DIR)/helpers.tcl

::move_off_partitions

source $::env(LEVEL_DIR)/antennas.tcl

# The column carries the partitions' buses beside its own logic and runs short of vertical tracks
# with the partition's layer adjustments (run top-07: about 10,000 units of overflow with Metal2 at
# 0.65, 4,900 at 0.25, 3,000 with TopMetal1 open over the partitions and 112 with Metal2 at 0.15 and
# Metal4 and TopMetal1 at 0.05, in the middle of the column). The layers keep less in reserve here.
set_global_routing_layer_adjustment Metal2 0.10
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment TopMetal1 0.05

# Design and setup repair on placement estimates, ahead of global routing, since the flow's own
# repairs after it are skipped (config.mk). Left to the ECO, they rerouted 131 nets of the routed top,
# and its detailed route then spent over 20 minutes an iteration on the last 80 violations (run top-08).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -repair_tns 100
::move_off_partitions

# Diodes go in after the repairs, because a buffer that repair_design puts on a partition's net takes
# the net's gates, and their diodes, behind it.
utl::info FLW 980 "antenna diodes beside the partitions' pins and loads: [::partition_diodes antenna_part]"
global_connect
detailed_placement
check_placement

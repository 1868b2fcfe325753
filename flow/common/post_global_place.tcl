# the top's units move to their parts of the floorplan first
if {[info exists ::env(PLACE_UNITS_TCL)]} {
    source $::env(PLACE_UNITS_TCL)
}

# chains are stitched by location, then ties shared, so that both see the stitcher's own ties
source $::env(COMMON_DIR)/scan_stitch.tcl
source $::env(COMMON_DIR)/share_ties.tcl

# buffers added by timing-driven placement join the supply nets here, before any check reads the database.
global_connect


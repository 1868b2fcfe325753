source $::env(COMMON_DIR)/helpers.tcl

set core [[ord::get_db_block] getCoreArea]
set right [::microns [$core xMax]]
set bottom [::microns [$core yMin]]
set top [::microns [$core yMax]]

# partitions stack against the east edge, u_part0 flush with the north edge of the core, with plain
# channels between them. The peak band takes the core below u_part3.
set partitions {}
foreach index {0 1 2 3} {
    lappend partitions [::one_instance corr_part *u_part$index]
}
set master [[lindex $partitions 0] getMaster]
set width [::microns [$master getWidth]]
set height [::microns [$master getHeight]]
set channel $::env(PARTITION_CHANNEL)
if {$channel <= 0 || $channel > 30.0} {
    utl::error FLW 904 "partition channels would be $channel um, outside 0 to 30 um"
}
set band [expr {$top - 4 * $height - 3 * $channel - $bottom}]
if {$band < 100.0} {
    utl::error FLW 905 "the core leaves $band um below the partitions for the peak band"
}

foreach inst $partitions index {0 1 2 3} {
    set y [expr {round(($top - ($index + 1) * $height - $index * $channel) / 0.005) * 0.005}]
    ::place_fixed_macro $inst [expr {$right - $width}] $y R0
}

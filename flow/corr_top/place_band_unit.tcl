# One unit of the peak band, placed alone: a copy of the design keeps only the unit's cells, the
# formatter where it is already placed, and the ports. Everything else goes, since the placer counts
# partitions, blockages and held cells that overlap into its fixed area and diverges (GPL-0304).
read_db $::env(BAND_DB)
set block [ord::get_db_block]
set unit $::env(BAND_UNIT)
lassign $::env(BAND_BOX) x1 y1 x2 y2

set members {}
set input [open $::env(BAND_MEMBERS)]
while {[gets $input line] >= 0} {
    lassign $line name member_unit
    if {$member_unit eq $unit} { dict set members $name 1 }
}
close $input

set placed {}
if {[file exists $::env(BAND_PLACED)]} {
    set input [open $::env(BAND_PLACED)]
    while {[gets $input line] >= 0} {
        lassign $line name x y
        dict set placed $name [list $x $y]
    }
    close $input
}

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $members $name]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    } elseif {[dict exists $placed $name]} {
        $inst setLocation {*}[dict get $placed $name]
        $inst setPlacementStatus FIRM
    } else {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

set core [$block getCoreArea]
foreach area [list \
    [list [$core xMin] [$core yMin] $x1 [$core yMax]] \
    [list $x2 [$core yMin] [$core xMax] [$core yMax]] \
    [list $x1 [$core yMin] $x2 $y1] \
    [list $x1 $y2 $x2 [$core yMax]]] {
    lassign $area a1 b1 a2 b2
    if {$a2 > $a1 && $b2 > $b1} { odb::dbBlockage_create $block $a1 $b1 $a2 $b2 }
}

global_placement -density $::env(BAND_DENSITY) -overflow $::env(BAND_OVERFLOW) -skip_io -routability_driven

set output [open $::env(BAND_OUT) w]
foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]]} {
        puts $output [list [$inst getName] {*}[$inst getLocation]]
    }
}
close $output

# Bad input for the floorplan check's pin spacing: a copy of SOURCE_ODB, written to CROWDED_ODB, in
# which the first four pins of the busiest edge and layer are pushed together.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# signal pins by edge and layer
set groups [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} continue
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set side ""
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {$side eq ""} continue
    set along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    dict lappend groups "$side [[$box getTechLayer] getName]" [list $along $bterm]
}
set busiest ""
dict for {key members} $groups {
    if {$busiest eq "" || [llength $members] > [llength [dict get $groups $busiest]]} { set busiest $key }
}
if {$busiest eq "" || [llength [dict get $groups $busiest]] < 4} {
    puts "no edge has four signal pins of one layer"
    exit 1
}
lassign $busiest side layer_name
set layer [[[ord::get_db] getTech] findLayer $layer_name]
set members [lrange [lsort -integer -index 0 [dict get $groups $busiest]] 0 3]

# each pin keeps its shape and moves along the edge
set start ""
set gap [expr {[$layer getSpacing] / 2}]
foreach member $members step {first spaced spaced overlapped} {
    set bterm [lindex $member 1]
    set old [lindex [$bterm getBPins] 0]
    set box [lindex [$old getBoxes] 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set length [expr {$side in {west east} ? $y2 - $y1 : $x2 - $x1}]
    switch $step {
        first { set low [expr {$side in {west east} ? $y1 : $x1}] }
        spaced { set low [expr {$start + $gap}] }
        overlapped { set low [expr {$start - $length / 2}] }
    }
    if {$side in {west east}} {
        set y1 $low
        set y2 [expr {$low + $length}]
    } else {
        set x1 $low
        set x2 [expr {$low + $length}]
    }
    odb::dbBPin_destroy $old
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    set start [expr {$low + $length}]
    puts "moved [$bterm getName] on the $side edge, $layer_name, to [expr {$low / double([$block getDbUnitsPerMicron])}] um"
}

write_db $::env(CROWDED_ODB)

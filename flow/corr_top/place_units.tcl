source $::env(COMMON_DIR)/helpers.tcl

# The peak band under u_part3 holds the four peak lanes, lanes 0 and 1 west of the report formatter
# and lanes 2 and 3 east of it, so that each lane's report reaches the formatter without crossing
# another lane, and the column holds the rest. After global placement of the whole design, each lane
# and the formatter are placed again alone in their own box. The placer's fence regions can't serve here, because it adds the partitions and
# blockages outside a region into the region's fixed area and diverges (GPL-0304).
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [::dbu 10.0]
set band_top [expr {[[[::one_instance corr_part *u_part3] getBBox] yMin] - $halo}]
set formatter_width [::dbu $::env(FORMATTER_WIDTH)]
set lane_width [expr {([$core xMax] - [$core xMin] - $formatter_width) / 4}]

set x [$core xMin]
set boxes {}
foreach unit {lane0 lane1 format lane2 lane3} {
    set unit_width [expr {$unit eq "format" ? $formatter_width : $lane_width}]
    dict set boxes $unit [list $x [$core yMin] [expr {$x + $unit_width}] $band_top]
    set x [expr {$x + $unit_width}]
}
dict set boxes lane3 [lreplace [dict get $boxes lane3] 2 2 [$core xMax]]
set column_east [expr {[[[::one_instance corr_part *u_part0] getBBox] xMin] - $halo}]
dict set boxes column [list [$core xMin] [expr {$band_top + $halo}] $column_east [$core yMax]]

# Flops keep their unit's name after flat synthesis, gates don't. A gate joins a unit when every
# labelled cell that it shares a net with belongs to that unit; this is repeated until nothing changes,
# so that each lane's datapath follows its flops. Wide nets (clocks, resets, scan enable) are skipped.
proc ::unit_of_flop {name} {
    set name [string map {/ .} $name]
    if {[regexp {^u_peak\.u_(lane[0-3])\.} $name -> lane]} { return $lane }
    if {[string match u_peak.* $name]} { return format }
    return column
}

set label {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[$master isSequential]} {
        dict set label $inst [::unit_of_flop [$inst getName]]
    } else {
        lappend gates $inst
    }
}
for {set round 0} {$round < 40} {incr round} {
    set changed 0
    set still {}
    foreach inst $gates {
        set seen {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $label $neighbour]} {
                    dict set seen [dict get $label $neighbour] 1
                }
            }
        }
        if {[dict size $seen] == 1} {
            dict set label $inst [lindex [dict keys $seen] 0]
            incr changed
        } else {
            lappend still $inst
        }
    }
    set gates $still
    if {!$changed} break
}

# Gates left between units go by a majority of their labelled neighbours, repeated until nothing changes.
for {set round 0} {$round < 40} {incr round} {
    set changed 0
    set still {}
    foreach inst $gates {
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $label $neighbour]} {
                    dict incr votes [dict get $label $neighbour]
                }
            }
        }
        if {![dict size $votes]} {
            lappend still $inst
            continue
        }
        set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $votes]]
        dict set label $inst [lindex $ranked 0]
        incr changed
    }
    set gates $still
    if {!$changed} break
}

set units {}
dict for {inst unit} $label {
    dict lappend units $unit $inst
}
foreach inst $gates {
    dict lappend units column $inst
}

# Each lane and the formatter are placed on their own in their boxes, the formatter first, each in
# a session of its own on a copy of the design (place_band_unit.tcl).
set work $::env(RESULTS_DIR)/band
file mkdir $work
set members [open $work/members.txt w]
foreach unit {lane0 lane1 format lane2 lane3} {
    foreach inst [dict get $units $unit] { puts $members [list [$inst getName] $unit] }
}
close $members
file delete -force $work/placed.txt
write_db $work/design.odb

foreach unit {format lane0 lane1 lane2 lane3} {
    set ::env(BAND_DB) $work/design.odb
    set ::env(BAND_UNIT) $unit
    set ::env(BAND_BOX) [dict get $boxes $unit]
    set ::env(BAND_MEMBERS) $work/members.txt
    set ::env(BAND_PLACED) $work/placed.txt
    set ::env(BAND_OUT) $work/$unit.txt
    exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(LEVEL_DIR)/place_band_unit.tcl >& $work/$unit.log
    # the lanes see the formatter where it was placed, and no other lane, since a held cell outside
    # the box would count twice in the placer's fixed area
    set input [open $work/$unit.txt]
    if {$unit eq "format"} { set output [open $work/placed.txt w] }
    set count 0
    while {[gets $input line] >= 0} {
        lassign $line name x y
        [$block findInst $name] setLocation $x $y
        if {$unit eq "format"} { puts $output $line }
        incr count
    }
    close $input
    if {$unit eq "format"} { close $output }
    if {$count != [llength [dict get $units $unit]]} {
        utl::error FLW 983 "peak band: $unit placed $count of [llength [dict get $units $unit]] cells"
    }
    utl::info FLW 980 [format "floorplan units: %s, %d cells placed in its box" $unit $count]
}

# cells cut in two at the median along the box's longer side, and the box in proportion, down to
# groups of four, which are set side by side
proc ::spread_cells {items box} {
    lassign $box x1 y1 x2 y2
    set count [llength $items]
    set axis [expr {($x2 - $x1) >= ($y2 - $y1) ? 0 : 1}]
    set items [lsort -integer -index $axis [lsort -index 2 $items]]
    if {$count <= 4} {
        set index 0
        foreach item $items {
            set inst [lindex $item 3]
            set master [$inst getMaster]
            if {$axis == 0} {
                set x [expr {$x1 + ($x2 - $x1) * (2 * $index + 1) / (2 * $count) - [$master getWidth] / 2}]
                set y [expr {($y1 + $y2 - [$master getHeight]) / 2}]
            } else {
                set x [expr {($x1 + $x2 - [$master getWidth]) / 2}]
                set y [expr {$y1 + ($y2 - $y1) * (2 * $index + 1) / (2 * $count) - [$master getHeight] / 2}]
            }
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            incr index
        }
        return
    }
    set half [expr {$count / 2}]
    if {$axis == 0} {
        set cut [expr {$x1 + ($x2 - $x1) * $half / $count}]
        ::spread_cells [lrange $items 0 [expr {$half - 1}]] [list $x1 $y1 $cut $y2]
        ::spread_cells [lrange $items $half end] [list $cut $y1 $x2 $y2]
    } else {
        set cut [expr {$y1 + ($y2 - $y1) * $half / $count}]
        ::spread_cells [lrange $items 0 [expr {$half - 1}]] [list $x1 $y1 $x2 $cut]
        ::spread_cells [lrange $items $half end] [list $x1 $cut $x2 $y2]
    }
}

# The column's cells keep their places, but for those that the placer put in the band, which go to the
# south end of the column, spread over enough rows to hold them at 60%.
lassign [dict get $boxes column] column_west column_south column_east
set strays {}
set stray_area 0
foreach inst [dict get $units column] {
    if {[lindex [$inst getLocation] 1] >= $column_south} continue
    set master [$inst getMaster]
    lappend strays [list {*}[$inst getLocation] [$inst getName] $inst]
    set stray_area [expr {$stray_area + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $strays]} {
    set rows [expr {$stray_area / 0.6 / ($column_east - $column_west)}]
    ::spread_cells $strays [list $column_west $column_south $column_east [expr {round($column_south + $rows)}]]
}
utl::info FLW 980 [format "floorplan units: column, %d cells, %d of them moved out of the band" \
    [llength [dict get $units column]] [llength $strays]]

set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc latest {results} {
    foreach stage {6_final 5_route 5_1_grt 4_cts 3_place} {
        if {[file exists $results/$stage.odb]} { return $results/$stage.odb }
    }
    return ""
}

set build [setting BUILD_DIR $project/build]
set out [setting OUT_DIR $build/ownchecks]
set part_results [setting PART_RESULTS $build/corr_part/results/ihp-sg13g2/corr_part/base_eco]
set top_results [setting TOP_RESULTS $build/corr_top/results/ihp-sg13g2/corr_top/base]
set level [setting LEVEL top]
set part_odb [setting PART_ODB $part_results/6_final.odb]
set top_odb [setting TOP_ODB [latest $top_results]]
file mkdir $out

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc um {value} {
    return [expr {double($value) / $::per_micron}]
}

proc box_list {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# area of the union of boxes, clipped to a box
proc union_area {boxes clip} {
    lassign $clip cx1 cy1 cx2 cy2
    set xs [list $cx1 $cx2]
    set ys [list $cy1 $cy2]
    set clipped {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, $cx1)}]
        set y1 [expr {max($y1, $cy1)}]
        set x2 [expr {min($x2, $cx2)}]
        set y2 [expr {min($y2, $cy2)}]
        if {$x1 >= $x2 || $y1 >= $y2} continue
        lappend clipped [list $x1 $y1 $x2 $y2]
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -unique -real $xs]
    set ys [lsort -unique -real $ys]
    set area 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            foreach box $clipped {
                lassign $box x1 y1 x2 y2
                if {$xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# partition utilization: standard cells without fill, tap and decap cells, over the core that macros leave free
if {$level eq "part"} {
    if {![file exists $part_odb]} {
        fail "partition database $part_odb is missing"
        puts "LAYOUT TARGETS FAILED: partition"
        exit 1
    }
    read_db $part_odb
    set block [ord::get_db_block]
    set per_micron [$block getDbUnitsPerMicron]
    set core [box_list [$block getCoreArea]]
    set macros {}
    set cell_area 0.0
    set left_out 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros [box_list [$inst getBBox]]
            continue
        }
        set name [$master getName]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *fill* $name] || [string match *decap* $name]} {
            incr left_out
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign $core x1 y1 x2 y2
    set free [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $macros $core]}]
    set utilization [expr {100.0 * $cell_area / $free}]
    puts "partition from $part_odb"
    puts [format "partition utilization %.2f%% (%.0f um2 of cells in %.0f um2 of core outside %d macros, %d fill, tap and decap cells left out), target 52%%, limits 49%% to 55%%" \
        $utilization $cell_area $free [llength $macros] $left_out]
    if {$utilization > 55.0 || $utilization < 49.0} {
        fail [format "partition utilization %.2f%% is outside 49%% to 55%%" $utilization]
        puts "LAYOUT TARGETS FAILED: partition"
        exit 1
    }
    puts "LAYOUT TARGETS PASSED: partition"
    exit 0
}

if {$top_odb eq "" || ![file exists $top_odb]} {
    fail "no database of the top in $top_results"
    puts "LAYOUT TARGETS FAILED: $failures problems"
    exit 1
}
read_db $top_odb
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
puts "top from $top_odb"

# outline
set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die dx1 dy1 dx2 dy2
set die_width [expr {$dx2 - $dx1}]
set die_height [expr {$dy2 - $dy1}]
set ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set die_area [expr {$die_width * $die_height}]
puts [format "die %.2f x %.2f um, aspect ratio %.2f:1 (limits 2.4 to 2.6), area %.0f um2 (limit 6200000)" \
    $die_width $die_height $ratio $die_area]
if {$ratio < 2.4 || $ratio > 2.6} {
    fail [format "aspect ratio %.2f:1 is outside 2.4 to 2.6" $ratio]
}
if {$die_area > 6.2e6} {
    fail [format "die area %.0f um2 is over 6200000 um2" $die_area]
}

# channels between the partitions
set partitions {}
set partition_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_part"} {
        lappend partitions [box_list [$inst getBBox]]
        dict set partition_names [$inst getName] [box_list [$inst getBBox]]
    }
}
if {[llength $partitions] != 4} {
    fail "expected four partitions at the top, found [llength $partitions]"
}
set partitions [lsort -real -decreasing -index 1 $partitions]
foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
    set channel [expr {[lindex $upper 1] - [lindex $lower 3]}]
    set overlap [expr {min([lindex $upper 2], [lindex $lower 2]) - max([lindex $upper 0], [lindex $lower 0])}]
    puts [format "channel between partitions at y %.2f to %.2f: %.2f um wide, %.0f um long" [lindex $lower 3] [lindex $upper 1] $channel $overlap]
    if {$channel > 30.0 || $channel < 0.0} {
        fail [format "channel at y %.2f is %.2f um wide, not 0 to 30 um" [lindex $lower 3] $channel]
    }
}

# west column and south band
# Each partition's halo is the hard blockage that covers it, so the column ends at the halos' west
# edge and the band at the top of u_part3's halo.
proc halo_of {box} {
    lassign $box x1 y1 x2 y2
    set halo $box
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        lassign [box_list [$blockage getBBox]] b1 b2 b3 b4
        if {$b1 <= $x1 + 0.001 && $b2 <= $y1 + 0.001 && $b3 >= $x2 - 0.001 && $b4 >= $y2 - 0.001} {
            set halo [list [expr {min([lindex $halo 0], $b1)}] [expr {min([lindex $halo 1], $b2)}] \
                [expr {max([lindex $halo 2], $b3)}] [expr {max([lindex $halo 3], $b4)}]]
        }
    }
    return $halo
}

lassign $core cx1 cy1 cx2 cy2
set column_east ""
set band_top ""
dict for {name box} $partition_names {
    set halo [halo_of $box]
    if {$halo eq $box} {
        fail "$name has no hard blockage for its halo"
    }
    if {$column_east eq "" || [lindex $halo 0] < $column_east} { set column_east [lindex $halo 0] }
    if {$name eq "u_part3"} { set band_top [lindex $halo 1] }
}
if {$band_top eq ""} {
    fail "u_part3 is missing, so the band has no north edge"
    set band_top $cy1
}
if {$column_east eq ""} { set column_east $cx1 }
set regions [dict create column [list $cx1 $band_top $column_east $cy2] band [list $cx1 $cy1 $cx2 $band_top]]
set region_limits {column 50.0 band 70.0}

set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend taken [box_list [$inst getBBox]] }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend taken [box_list [$blockage getBBox]] }
}
set region_cells [dict create column 0.0 band 0.0]
set region_count [dict create column 0 band 0]
set left_out 0
set elsewhere 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *fill* $name] || [string match *decap* $name]} {
        incr left_out
        continue
    }
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set inside 0
    dict for {region box} $regions {
        lassign $box rx1 ry1 rx2 ry2
        if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} {
            dict set region_cells $region [expr {[dict get $region_cells $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
            dict incr region_count $region
            set inside 1
        }
    }
    if {!$inside} { incr elsewhere }
}
dict for {region box} $regions {
    lassign $box rx1 ry1 rx2 ry2
    set limit [dict get $region_limits $region]
    if {$rx2 <= $rx1 || $ry2 <= $ry1} {
        fail [format "the %s (x %.2f to %.2f, y %.2f to %.2f) has no area" $region $rx1 $rx2 $ry1 $ry2]
        continue
    }
    set free [expr {($rx2 - $rx1) * ($ry2 - $ry1) - [union_area $taken $box]}]
    set utilization [expr {100.0 * [dict get $region_cells $region] / $free}]
    puts [format "%s utilization %.1f%% (%d cells, %.0f um2, in %.0f um2 free of x %.2f to %.2f, y %.2f to %.2f), limit %.0f%%" \
        $region $utilization [dict get $region_count $region] [dict get $region_cells $region] $free $rx1 $rx2 $ry1 $ry2 $limit]
    if {$utilization > $limit} {
        fail [format "%s utilization %.1f%% is over %.0f%%" $region $utilization $limit]
    }
}
puts "$left_out fill, tap and decap cells left out of the utilization, $elsewhere cells outside the column and the band"

# size of the top's logic, counted as the sign-off command counts placed cells (ties and antenna
# diodes included), against the release 1.2 targets
set cell_limit [setting CELL_LIMIT 26000]
set area_limit [setting AREA_LIMIT 380000]
set top_cells [expr {[dict get $region_count column] + [dict get $region_count band] + $elsewhere}]
set top_area [expr {[dict get $region_cells column] + [dict get $region_cells band]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set name [$master getName]
    if {[string match *fill* $name] || [string match *decap* $name]} continue
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set inside 0
    dict for {region box} $regions {
        lassign $box rx1 ry1 rx2 ry2
        if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} { set inside 1 }
    }
    if {!$inside} { set top_area [expr {$top_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
puts [format "top cells %d (limit %d), cell area %.0f um2 (limit %.0f)" $top_cells $cell_limit $top_area $area_limit]
if {$top_cells > $cell_limit} {
    fail [format "the top holds %d cells, over %d" $top_cells $cell_limit]
}
if {$top_area > $area_limit} {
    fail [format "the top's cell area is %.0f um2, over %.0f" $top_area $area_limit]
}

# west edge, north to south in the neighbor's order, bus bits from the highest index at the north end
set order {fe_rx_i fe_rx_q fe_host_i fe_host_q fe_valid clk_core rst_n rpt_data rpt_valid rpt_clk}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
    set rank [lsearch -exact $order $base]
    if {$rank < 0} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name is not placed"
        continue
    }
    lassign [box_list [[lindex $pins 0] getBBox]] px1 py1 px2 py2
    if {abs($px1 - [lindex $die 0]) > 0.001} {
        fail "port $name is not on the west edge"
        continue
    }
    lappend west [list [expr {($py1 + $py2) / 2.0}] $rank [expr {$index eq "" ? 0 : $index}] $name]
}
set west [lsort -real -decreasing -index 0 $west]
set previous ""
set out_of_order 0
foreach west_pin $west {
    lassign $west_pin y rank index name
    if {$previous ne ""} {
        lassign $previous y0 rank0 index0 name0
        if {$rank < $rank0 || ($rank == $rank0 && $index > $index0)} {
            incr out_of_order
            if {$out_of_order <= 10} { fail "port $name at y $y lies south of $name0 at y $y0, against the west-edge order" }
        }
    }
    set previous $west_pin
}
set present [lsort -unique [lmap west_pin $west {lindex $order [lindex $west_pin 1]}]]
foreach base $order {
    if {$base ni $present} { fail "no port $base on the west edge" }
}
puts "west edge: [llength $west] pins of [llength $present] groups, $out_of_order out of order"

# TopMetal2 shapes for the spacing rule: supply wires and supply pins. Via shapes are left out, since
# TopVia2 lands only under a TopMetal2 wire.
set handle [open $out/corr_top.tm2.txt w]
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] ne "TopMetal2"} continue
            puts $handle [box_list $shape]
            incr shapes
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
            puts $handle [box_list $box]
            incr shapes
        }
    }
}
close $handle
puts "TopMetal2: $shapes shapes written to $out/corr_top.tm2.txt for the spacing rule"
if {!$shapes} {
    fail "the top has no TopMetal2 shapes"
}

if {$failures} {
    puts "LAYOUT TARGETS FAILED: $failures problems"
    exit 1
}
puts "LAYOUT TARGETS PASSED"

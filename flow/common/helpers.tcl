# flat synthesis joins hierarchy with '.' and a hierarchical netlist with '/', so names are matched with either.
proc ::instances_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {/ .} [$inst getName]]
        if {[string match $pattern $name]} { lappend found $inst }
    }
    return $found
}

proc ::one_instance {master pattern} {
    set found [::instances_of $master $pattern]
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc ::microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# place a macro with its lower-left corner at x y (um) and fix it.
proc ::place_fixed_macro {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [::dbu $x] [::dbu $y]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    if {[$box xMin] != [::dbu $x] || [$box yMin] != [::dbu $y]} {
        utl::error FLW 903 "[$inst getName] landed at [::microns [$box xMin]] [::microns [$box yMin]], not $x $y"
    }
}

# keep standard cells out of a ring of width halo (um) around a macro.
proc ::add_halo_blockage {inst halo} {
    set box [$inst getBBox]
    set margin [::dbu $halo]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x1 [expr {max([$box xMin] - $margin, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $margin, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $margin, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $margin, [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# ports in the order given: a name or a bus pattern (bus bits from the highest index down).
proc ::ordered_ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lappend names [$bterm getName]
    }
    set ordered {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set group [lsearch -all -inline -glob $names $glob]
        if {![llength $group]} {
            utl::error FLW 902 "no port matches $pattern"
        }
        set group [lsort -decreasing -command ::compare_bits $group]
        lappend ordered {*}$group
    }
    return $ordered
}

proc ::compare_bits {a b} {
    regexp {\[(\d+)\]$} $a -> index_a
    regexp {\[(\d+)\]$} $b -> index_b
    if {![info exists index_a] || ![info exists index_b]} { return [string compare $a $b] }
    return [expr {$index_a - $index_b}]
}

# spread ports evenly along one die edge, in list order: north to south on west and east edges, west to east on north and south edges.
proc ::place_edge_pins {side layer from to ports} {
    set count [llength $ports]
    if {$count == 0} return
    set die [[ord::get_db_block] getDieArea]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set size [list 0.6 0.6]
    set position $from
    foreach port $ports {
        switch $side {
            west  { set location [list [::microns [$die xMin]] $position] }
            east  { set location [list [::microns [$die xMax]] $position] }
            north { set location [list $position [::microns [$die yMax]]] }
            south { set location [list $position [::microns [$die yMin]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# ports at a whole number of routing tracks apart, at least two, from a track at or after from (um);
# fails when they run past to
proc ::place_edge_pins_on_tracks {side layer from to ports {pitch 0.48}} {
    set count [llength $ports]
    set tracks [expr {max(2, int(($to - $from) / ($count - 1) / $pitch))}]
    set step [expr {$tracks * $pitch}]
    set first [expr {ceil($from / $pitch) * $pitch}]
    set last [expr {$first + $step * ($count - 1)}]
    if {$last > $to} {
        utl::error FLW 906 "$count pins at $tracks tracks need [format %.2f [expr {$last - $first}]] um on the $side edge, [format %.2f [expr {$to - $from}]] um are free"
    }
    ::place_edge_pins $side $layer $first $last $ports
}

# Repair buffers on a long wire that crosses a hardened partition are put on the partition, where the
# legalizer finds no row. Each is moved to the nearer of the column beside the partitions at the same
# height and the band below them at the same x, which is where the wire runs.
proc ::move_off_partitions {} {
    set block [ord::get_db_block]
    set halo [::dbu 10.0]
    set boxes {}
    foreach inst [::instances_of corr_part *] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    if {![llength $boxes]} return
    set column_east [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set band_top [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set center_x [expr {$x + [$master getWidth] / 2}]
        set center_y [expr {$y + [$master getHeight] / 2}]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$center_x < $x1 || $center_x > $x2 || $center_y < $y1 || $center_y > $y2} continue
            if {$center_y - $band_top < $center_x - $column_east} {
                $inst setLocation $x [expr {$band_top - [$master getHeight]}]
            } else {
                $inst setLocation [expr {$column_east - [$master getWidth]}] $y
            }
            incr moved
            break
        }
    }
    if {$moved} { utl::info FLW 982 "$moved cells moved off the partitions" }
}

# Late clock leaves of clk_core on the routed top, for the ECO's closing round.
#
# The tree script balances each group on placement estimates, and a few leaves far from their group
# end late once routed: in run top-08 the hub register reg_valid[2], placed beside u_part2 and fed at
# the end of three trunk repeaters, was clocked 0.69 ns after the median top sink of clk_core and set
# the domain's skew at 0.875 ns (limit 0.6 ns); the input stage's host-sample registers and the scan
# boundary registers were 0.43 to 0.45 ns after it. A late leaf buffer here is tried on each earlier
# tap of the same tree within reach and at the next larger drive, and keeps the change whose latest
# sink lands nearest the median plus aim, and not more than 0.15 ns before the median. Arrivals are read at the only corner loaded, without
# derate, on the parasitics loaded (the extraction, in the closing round); a change is judged by the
# shift that placement estimates give for the leaf's last hop. The flat clock-skew script judges the
# result on the routed layout.

proc ::clock_tree_walk {net} {
    # top-level sinks of the tree below net, as {leaf_buffer_inst sink_iterm} pairs, and the tree's
    # buffers; the walk stops at the clock muxes (the divided clocks) and at the partitions
    set sinks {}
    set buffers {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set name [$master getName]
            if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
                lappend buffers $inst
                set out [$inst findITerm X]
                if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            } elseif {[$master isSequential] && $driver_inst ne "NULL"} {
                lappend sinks [list $driver_inst $iterm]
            }
        }
    }
    return [list $sinks $buffers]
}

proc ::pin_arrival {iterm} {
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc ::leaf_latest {leaf} {
    set latest -1e9
    set net [[$leaf findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set latest [expr {max($latest, [::pin_arrival $iterm])}]
    }
    return $latest
}

proc ::net_distance {net inst} {
    lassign [$inst getLocation] x y
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

proc ::reestimate {} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 3 > /dev/null
}

proc ::fix_late_leaves {late {aim 0.10} {reach 600.0}} {
    set block [ord::get_db_block]
    set root [[[$block findBTerm clk_core] getNet] getName]
    lassign [::clock_tree_walk [$block findNet $root]] sinks buffers

    # arrivals without derate at the only corner loaded, first on the parasitics loaded (the
    # extraction in the closing round)
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    report_worst_slack -max -digits 3 > /dev/null

    set arrivals {}
    set leaves [dict create]
    foreach pair $sinks {
        lassign $pair leaf iterm
        set arrival [::pin_arrival $iterm]
        lappend arrivals $arrival
        dict lappend leaves [$leaf getName] $arrival
    }
    if {[llength $arrivals] < 100} {
        utl::error FLW 970 "clock leaves: found [llength $arrivals] top sinks of clk_core"
    }
    set sorted [lsort -real $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set goal [expr {$median + $aim}]
    # no change may put a leaf earlier than this, where it would widen the domain from below
    set floor [expr {$median - 0.15}]
    utl::info FLW 971 [format "clock leaves: %d top sinks of clk_core, median %.3f ns, latest %.3f ns" \
        [llength $sorted] $median [lindex $sorted end]]

    # candidate taps: outputs of the tree's buffers that feed no partition and have room for one
    # more load under the fanout limit of 8, with their arrival on the loaded parasitics
    set taps [dict create]
    set tap_loads [dict create]
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set feeds_block 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[[$iterm getInst] getMaster] isBlock]} { set feeds_block 1 }
        }
        if {$feeds_block || $loads >= 8} continue
        dict set taps $net [::pin_arrival [$inst findITerm X]]
        dict set tap_loads $net $loads
    }
    set late_leaves {}
    dict for {name times} $leaves {
        set latest [tcl::mathfunc::max {*}$times]
        if {$latest <= $median + $late} continue
        set input_arrival [::pin_arrival [[$block findInst $name] findITerm A]]
        lappend late_leaves [list $name $latest $input_arrival]
    }
    # the latest first, so that it has the first choice of taps
    set late_leaves [lsort -real -decreasing -index 1 $late_leaves]

    # Each change is judged on placement estimates by how much it moves the leaf's latest sink,
    # added to the loaded arrival (at the leaf, or at the new tap), since the estimates miss part of
    # the routed wire on long trunks.
    ::reestimate
    set touched {}
    foreach item $late_leaves {
        lassign $item name latest input_arrival
        set leaf [$block findInst $name]
        set input [$leaf findITerm A]
        set old_net [$input getNet]
        set old_master [$leaf getMaster]
        set old_estimate [::leaf_latest $leaf]
        set old_tap [$old_net getFirstOutput]
        set best [list [expr {abs($latest - $goal)}] none {} $latest]
        utl::info FLW 972 [format "clock leaves: %s (%s, %d sinks) latest %.3f ns, %.3f after the median" \
            $name [$old_master getName] [llength [dict get $leaves $name]] $latest [expr {$latest - $median}]]

        # a larger drive
        foreach size {8 16} {
            set master [[ord::get_db] findMaster sg13g2_buf_$size]
            if {[$master getWidth] <= [$old_master getWidth]} continue
            $leaf swapMaster $master
            ::reestimate
            set result [expr {$latest + [::leaf_latest $leaf] - $old_estimate}]
            if {$result >= $floor && abs($result - $goal) < [lindex $best 0]} { set best [list [expr {abs($result - $goal)}] size $master $result] }
            $leaf swapMaster $old_master
        }
        # the twelve nearest taps that are earlier than the leaf's input by about its excess (from
        # 0.2 ns less to 0.4 ns more) and within reach
        set wanted [expr {$input_arrival - ($latest - $goal)}]
        set near {}
        dict for {net tap_arrival} $taps {
            if {$net eq $old_net} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [$driver getInst] eq $leaf} continue
            if {$tap_arrival >= $input_arrival} continue
            if {$tap_arrival > $wanted + 0.2 || $tap_arrival < $wanted - 0.4} continue
            set distance [::net_distance $net $leaf]
            if {$distance > [::dbu $reach]} continue
            lappend near [list $distance $net]
        }
        foreach candidate [lrange [lsort -real -index 0 $near] 0 11] {
            set net [lindex $candidate 1]
            set tap_arrival [dict get $taps $net]
            set driver [$net getFirstOutput]
            $input disconnect
            $input connect $net
            ::reestimate
            set result [expr {$tap_arrival + [::leaf_latest $leaf] - [::pin_arrival $driver]}]
            if {$result >= $floor && abs($result - $goal) < [lindex $best 0]} { set best [list [expr {abs($result - $goal)}] tap $net $result] }
            $input disconnect
            $input connect $old_net
        }
        lassign $best score kind choice result
        if {$kind eq "size"} {
            $leaf swapMaster $choice
            lappend touched [[$leaf findITerm X] getNet]
            utl::info FLW 973 [format "clock leaves: %s to %s, latest sink about %.3f ns" $name [$choice getName] $result]
        } elseif {$kind eq "tap"} {
            $input disconnect
            $input connect $choice
            lappend touched $old_net $choice
            dict incr tap_loads $choice
            if {[dict get $tap_loads $choice] >= 8} { dict unset taps $choice }
            utl::info FLW 974 [format "clock leaves: %s fed from %s, latest sink about %.3f ns" $name [$choice getName] $result]
        } else {
            utl::warn FLW 975 "clock leaves: no change brings $name nearer the median"
        }
        ::reestimate
    }
    # the sign-off derates again
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    return $touched
}

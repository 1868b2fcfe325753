# Repeaters on the long wires of paths that still miss setup after repair_timing, for the ECO's
# closing round.
#
# In run top-08 the scan input scan_in[2] reached the divider flop u_clkgen.div4_q, the first flop of
# its chain, over one net of 382 fF driven by a single buffer, and missed setup in functional mode by
# 0.047 ns at the slow corner; repair_timing found no buffering for it (RSZ-0075). Each path that
# misses by less than nothing after the repairs gets a buffer at the middle of its longest
# single-load net, when that net spans more than min_span um from driver to load.

proc ::pin_point {pin} {
    set name [get_full_name $pin]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL"} {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    return [list $x $y]
}

proc ::split_long_wires {{buffer sg13g2_buf_16} {min_span 600.0} {count 50} {slack_max 0.0}} {
    set inserted 0
    set seen [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max] {
        # the path's pins come from the endpoint back to the startpoint
        set pins [lreverse [[$end path] pins]]
        set best {}
        set best_span [::dbu $min_span]
        for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
            set from [lindex $pins $i]
            set to [lindex $pins [expr {$i + 1}]]
            if {$i > 0 && [get_property $from direction] ne "output"} continue
            if {[get_property $to direction] ne "input"} continue
            set net [get_nets -of_objects $to]
            if {[llength [get_pins -of_objects $net -filter "direction==input"]] != 1} continue
            lassign [::pin_point $from] x1 y1
            lassign [::pin_point $to] x2 y2
            set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            if {$span > $best_span} {
                set best_span $span
                set best [list $net $to [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
            }
        }
        if {![llength $best]} continue
        lassign $best net load x y
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set index 0
        while {[[ord::get_db_block] findInst "longwire_[incr index]"] ne "NULL"} {}
        insert_buffer -buffer_cell $buffer -net $net -load_pins $load \
            -location [list [::microns $x] [::microns $y]] -buffer_name longwire_$index -net_name longwire_net_$index
        utl::info FLW 976 [format "ECO: %s at the middle of %s (%.0f um) toward %s, slack %.3f ns" \
            longwire_$index $name [::microns $best_span] [get_full_name $load] [expr {[$end slack] * 1e9}]]
        incr inserted
    }
    return $inserted
}

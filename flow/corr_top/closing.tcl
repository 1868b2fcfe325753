# Repairs of the ECO's closing round on the routed top, read at sign-off's maximum RC.
#
# Repeaters on the long wires of paths that still miss setup after repair_timing.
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

# Slew and capacitance on the routed top, for the ECO's closing round, by drive strength alone where
# the driver has a larger size. repair_design inserts buffers whose new nets have no parasitics in a
# session that reads extracted parasitics: in the first trial of this round (run top-09) it put
# sg13g2_buf_1 cells beside the drivers of 1,500 um nets, which then drove up to 586 fF. Here each
# net over its Liberty limits gets, once, the next larger size of its driver, or a
# sg13g2_buf_8 beside the driver where there is none (a lockup latch, a flop, a partition pin); the
# buffer's own limit is 2.4 pF. Nets of the clock tree are left to it.
proc ::electrical_violators {} {
    set file [file join $::env(RESULTS_DIR) eco_electrical.rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set drivers [dict create]
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            # a port's net has the port's name
            set net [get_nets -quiet $name]
        } else {
            utl::error FLW 977 "ECO: violator $name is neither a pin nor a port"
        }
        if {$net eq ""} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            # a net driven by an input port
            set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
        }
        if {$driver eq ""} continue
        dict set drivers [get_full_name $driver] [list $driver $net]
    }
    close $stream
    return $drivers
}

proc ::larger_master {master} {
    if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> stem size]} { return "" }
    set best ""
    set best_size 1000
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp {^(sg13g2_.+)_(\d+)$} [$candidate getName] -> other other_size]} continue
            if {$other ne $stem || $other_size <= $size || $other_size >= $best_size} continue
            if {[lsearch -exact $::env(DONT_USE_CELLS) [$candidate getName]] >= 0} continue
            set best [$candidate getName]
            set best_size $other_size
        }
    }
    return $best
}

set ::electrical_index 0

# a net of the clock tree: one with a clock pin among its loads, left to the tree
# A clock gate's GATE is its enable, not a clock pin: a step flag of the canceller that drives one
# was left over its capacitance limit as a clock net (304 fF against 300, run top-13).
proc ::is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK GATE_N clk_core}} { return 1 }
        if {[$iterm isOutputSignal] && [string match clktree_* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

proc ::fix_electrical {} {
    set block [ord::get_db_block]
    set count 0
    # one pass: a buffer's new net has no parasitics in this session, so a second pass reads nothing true
    for {set pass 0} {$pass < 1} {incr pass} {
        set drivers [::electrical_violators]
        if {![dict size $drivers]} break
        dict for {name item} $drivers {
            lassign $item driver net
            set db_net [[ord::get_db_block] findNet [get_full_name $net]]
            if {$db_net ne "NULL" && [::is_clock_net $db_net]} continue
            set inst [$block findInst [file dirname $name]]
            if {[string first / $name] < 0} { set inst "NULL" }
            set larger [expr {$inst eq "NULL" || [[$inst getMaster] isBlock] ? "" : [::larger_master [[$inst getMaster] getName]]}]
            if {$larger ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $larger]
                utl::info FLW 978 "ECO: [$inst getName] to $larger for slew or capacitance on [get_full_name $net]"
            } else {
                set point [::pin_point $driver]
                insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
                    -location [list [::microns [lindex $point 0]] [::microns [lindex $point 1]]] \
                    -buffer_name electrical_[incr ::electrical_index] -net_name electrical_net_$::electrical_index
                utl::info FLW 979 "ECO: a sg13g2_buf_8 beside $name for slew or capacitance on [get_full_name $net]"
            }
            incr count
        }
    }
    set left [dict size [::electrical_violators]]
    utl::info FLW 980 "ECO: $count changes for slew and capacitance, $left nets over the limits left"
}

# Weak drivers of long nets on paths that still miss the margin: a gate with no larger size (an
# xnor2_1, say) driving 78 fF took 0.88 ns on the canceller's path after three closing rounds (run
# top-09), and sizing had nothing left to do there. Each output on those paths whose driver has no
# larger size and whose net reaches more than min_span um from it gets a sg13g2_buf_4 beside the
# driver, which then drives only the buffer.
set ::isolate_index 0

proc ::isolate_weak_drivers {slack_max {min_span 100.0} {count 20}} {
    set block [ord::get_db_block]
    set done [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max] {
        # the path's pins from its start; the data path begins after the launching clock pin
        set pins [lreverse [[$end path] pins]]
        set first 0
        for {set i 0} {$i < [llength $pins]} {incr i} {
            if {[regexp {/(CLK|A_CLK|B_CLK|GATE)$} [get_full_name [lindex $pins $i]]]} {
                set first [expr {$i + 1}]
                break
            }
        }
        foreach pin [lrange $pins $first end] {
            set name [get_full_name $pin]
            if {[dict exists $done $name] || [string first / $name] < 0} continue
            if {[get_property $pin direction] ne "output"} continue
            set inst [$block findInst [file dirname $name]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [::larger_master $master] ne ""} continue
            set net [get_nets -of_objects $pin]
            lassign [::pin_point $pin] x y
            set span 0
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                lassign [::pin_point $load] lx ly
                set span [expr {max($span, abs($lx - $x) + abs($ly - $y))}]
            }
            if {$span <= [::dbu $min_span]} continue
            dict set done $name 1
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
                -location [list [::microns $x] [::microns $y]] \
                -buffer_name isolate_[incr ::isolate_index] -net_name isolate_net_$::isolate_index
            utl::info FLW 981 [format "ECO: a sg13g2_buf_4 after %s (%s), whose net reaches %.0f um" \
                $name $master [::microns $span]]
        }
    }
    utl::info FLW 982 "ECO: [dict size $done] weak drivers isolated"
}

# The partition clock pins are matched by the tree on placement estimates, but the router can detour a
# trunk net: in run clean-04 the net to the southern pair ran 734 um of wire for a 460 um span, 685 ohm
# against 363 on the northern twin, and the southern pins landed 0.135 ns after the northern ones.
# Here the pins are read on the extraction, and each one early by more than half a stage gets buffer
# stages ahead of the buffer that drives it, placed beside that buffer.
set ::pin_trim_index 0

proc ::trim_partition_pins {{stage_delay 0.12}} {
    set block [ord::get_db_block]
    unset_timing_derate
    set arrivals [dict create]
    foreach pin [get_pins u_part*/clk_core] {
        dict set arrivals [get_full_name $pin] [expr {[get_property $pin arrival_max_rise]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set inserted 0
    dict for {name arrival} $arrivals {
        set stages [expr {int(($latest - $arrival) / $stage_delay + 0.5)}]
        utl::info FLW 983 [format "ECO: %s clocked at %.3f ns, %.3f ns before the latest pin, %d stages" \
            $name $arrival [expr {$latest - $arrival}] $stages]
        if {$stages < 1} continue
        set net [get_nets -of_objects [get_pins $name]]
        set driver [[[$block findNet [get_full_name $net]] getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set input [get_pins "[$driver getName]/A"]
            insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $input] -load_pins $input \
                -location [list [::microns $x] [::microns $y]] \
                -buffer_name clktrim_[incr ::pin_trim_index] -net_name clktrim_net_$::pin_trim_index
            set driver [$block findInst clktrim_$::pin_trim_index]
            incr inserted
        }
    }
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    return $inserted
}

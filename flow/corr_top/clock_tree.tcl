source $::env(COMMON_DIR)/helpers.tcl
source $::env(LEVEL_DIR)/clock_rc.tcl

# The top's tree is built here, like the partition's, to the latency plan: the partition clock pins
# at 1.9 ns, so that the partition registers land at 3.2 ns, the divider flops at 0.3 ns, and every
# top register at 3.2 ns in clk_core, clk_div2 and clk_div4. Each branch is a tree of taps (a clock
# gate, or a pad buffer in its place) with three levels of fanout 8 at most below, under a trunk.
# A branch that is early as built gets a chain of delay cells at its head, and then each tap gets
# buffer stages until it lands on its target. pclk gets a balanced tree of its own from its port.
set block [ord::get_db_block]
set ::clock_tree_index 0

proc ::clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend sinks [list $x $y $iterm]
    }
    return $sinks
}

# split {x y object} items into groups of at most size, cutting along the longer side each time; with
# a span (dbu), a group is also cut while it is wider or taller than that
proc ::split_groups {items size {span 0}} {
    set count [llength $items]
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && ($span == 0 || max($width, $height) <= $span))} { return [list $items] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    if {$count <= $size} {
        set cut [expr {$count / 2}]
    } else {
        set groups [expr {($count + $size - 1) / $size}]
        set cut [expr {(($groups + 1) / 2) * $count / $groups}]
    }
    return [concat [::split_groups [lrange $items 0 [expr {$cut - 1}]] $size $span] \
        [::split_groups [lrange $items $cut end] $size $span]]
}

# a buffer at the middle of its items, moving their pins from their net onto its output
proc ::drive_group {master driver_net group} {
    set block [ord::get_db_block]
    set name "clktree_[incr ::clock_tree_index]"
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set sum_x 0
    set sum_y 0
    foreach item $group {
        lassign $item x y iterm
        incr sum_x $x
        incr sum_y $y
        # the clock generator's kept cells are released only while their pin moves
        set sink [$iterm getInst]
        set kept [$sink isDoNotTouch]
        $sink setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $sink setDoNotTouch $kept
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $driver_net
    return [list $x $y [$inst findITerm A]]
}

# with a span (um), the first level's groups are kept within it, so that no register hangs on a long leaf wire
# a sink farther from its driver than the repeater pitch gets repeaters on the way, so that a far tap
# of a trunk level does not land late on an unbuffered wire
proc ::build_levels {net items masters {size 8} {span 0}} {
    set span [::dbu $span]
    foreach master $masters {
        if {[llength $items] == 1 && $span == 0} break
        set next {}
        foreach group [::split_groups $items $size $span] {
            set driver [::drive_group $master $net $group]
            lassign $driver driver_x driver_y
            foreach item $group {
                lassign $item x y iterm
                set length [::microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
                set repeaters [expr {int($length / $::repeater_pitch)}]
                if {$repeaters > 0} { ::insert_chain $iterm $::repeater_master $repeaters $driver_x $driver_y }
            }
            lappend next $driver
        }
        set items $next
        set span 0
    }
    return $items
}

# count cells of master ahead of an input pin, spread evenly on the path from x y to the pin that runs
# north or south first, along the column, and then east or west, so that none lands on a partition
proc ::insert_chain {iterm master count x y} {
    lassign [$iterm getAvgXY] found to_x to_y
    if {!$found} { lassign [[$iterm getInst] getLocation] to_x to_y }
    set rise [expr {abs($to_y - $y)}]
    set length [expr {$rise + abs($to_x - $x)}]
    for {set stage $count} {$stage > 0} {incr stage -1} {
        set along [expr {$length * double($stage) / ($count + 1)}]
        if {$along <= $rise} {
            set at_x $x
            set at_y [expr {round($y + ($to_y > $y ? $along : -$along))}]
        } else {
            set at_x [expr {round($x + ($to_x > $x ? 1 : -1) * ($along - $rise))}]
            set at_y $to_y
        }
        set iterm [lindex [::drive_group $master [$iterm getNet] [list [list $at_x $at_y $iterm]]] 2]
    }
    return $iterm
}

# mean slow-corner arrival of a tap's sinks, without derate; the clk_core port is time zero
proc ::tap_arrival {sinks} {
    set sum 0.0
    foreach iterm $sinks {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# one buffer stage ahead of an input pin
proc ::trim_stage {tap} {
    lassign [$tap getAvgXY] found x y
    if {!$found} { lassign [[$tap getInst] getLocation] x y }
    ::drive_group $::trim_master [$tap getNet] [list [list $x $y $tap]]
}

proc ::branch_arrivals {branch} {
    estimate_parasitics -placement
    return [dict map {tap sinks} [dict get $::branches $branch taps] { ::tap_arrival $sinks }]
}

# taps of one domain net: clock gates, and pad buffers over groups of up to 32 free sinks
proc ::build_domain {net {skip {}}} {
    set taps {}
    set tap_sinks {}
    set free {}
    foreach sink [::clock_sinks $net] {
        set iterm [lindex $sink 2]
        if {$iterm in $skip} continue
        # the heads of branches built before (clock generation, the partitions) still hang on the net
        # until the root buffer takes them; grouped with registers, they left a tap whose mean arrival
        # no trim could move, and that tap's registers took extra stages
        if {[string match clktree_* [[$iterm getInst] getName]]} continue
        set gclk [[$iterm getInst] findITerm GCLK]
        if {$gclk ne "NULL"} {
            set sinks [::clock_sinks [$gclk getNet]]
            dict set tap_sinks $iterm [lmap item $sinks { lindex $item 2 }]
            set top [lindex [::build_levels [$gclk getNet] $sinks $::leaf_masters 8 $::leaf_span] 0]
            # the gate moves next to the head of its tree, so that the trunk drives the long wire
            lassign $top x y
            [$iterm getInst] setLocation $x $y
            lappend taps [list $x $y $iterm]
        } else {
            # registers with a planned offset (useful skew) go on taps of their own
            set offset 0.0
            foreach {pattern value} $::late_sinks {
                if {[string match $pattern [[$iterm getInst] getName]]} { set offset $value }
            }
            dict lappend free $offset $sink
        }
    }
    # a group spans at most 300 um, so that a register far from the rest of its domain gets a tap of
    # its own: the hub's reg_valid[2], placed beside u_part2, landed 0.3 ns after its group's mean
    # in a trial of this script
    dict for {offset sinks} $free {
        foreach group [::split_groups $sinks 32 [::dbu 300.0]] {
            set pad [::drive_group $::pad_master $net $group]
            dict set tap_sinks [lindex $pad 2] [lmap item $group { lindex $item 2 }]
            dict set ::tap_offsets [lindex $pad 2] $offset
            set pad_net [[[[lindex $pad 2] getInst] findITerm X] getNet]
            ::build_levels $pad_net [::clock_sinks $pad_net] $::leaf_masters 8 $::leaf_span
            lappend taps $pad
        }
    }
    set head [lindex [::build_levels $net $taps $::trunk_masters] 0]
    return [list $head $tap_sinks]
}

# Useful skew: registers by instance name and the offset (ns) by which their taps land after the
# branch's target. None is planned: every register lands at its branch's target. Release 1.1 clocked
# the canceller's residual output registers 0.2 ns late for its step 2 path, which the carry-save
# residual no longer needs.
set ::late_sinks {}
set ::tap_offsets {}

set ::leaf_masters {sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_16}
set ::leaf_span 120.0
set ::trunk_masters {sg13g2_buf_16 sg13g2_buf_16}
set ::pad_master sg13g2_buf_2
set ::repeater_master sg13g2_buf_16
set repeater_master $::repeater_master
set ::bulk_master sg13g2_dlygate4sd3_1
set bulk_master $::bulk_master
set ::trim_master sg13g2_buf_2
set ::repeater_pitch 500.0
set repeater_pitch $::repeater_pitch

# The tree is balanced on placement estimates whose clock wire values are fitted to the routed
# layout (clock_rc.tcl), so the targets below are the plan's arrivals themselves. With the platform's
# values, routing added 0.15 ns to 0.70 ns at the slow corner, and a fixed share of 0.15 ns left the
# clk_div4 lanes up to 0.5 ns late (run clean-02).
set route_share 0.0

# The divider flops are clocked as early as the generation buffer gives (about 0.3 ns) rather than
# at the plan's 1.0 ns: clk_div4 then crosses the column to the peak band, through the divider's
# clock-to-output, the clock mux and eight trunk repeaters, and still lands at 3.2 ns. On run
# clean-02's extraction that path took 2.9 ns from the divider's clock pin to the lane registers.
set generation_target 0.3
set ::branches {}

set core_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] + [::dbu 10.0]}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# the divider flops; the clock generator's registered copy of the core reset is an ordinary clk_core
# register
proc ::divider_flop {inst} {
    return [expr {[[$inst getMaster] isSequential] && [string match "u_clkgen?div*" [$inst getName]]}]
}

# The clock generator is placed beside the clk_core pin, in the middle of the west edge, rather than
# where its few data pins drew it. Both divided trees then leave from the middle of the column, and
# clk_div4, which spans the partitions' lanes, reaches its registers by 3.2 ns.
# The divider's next-state gates and the lockup latch behind it go along, so that the divider outputs
# stay short nets. The reset copy goes along too, but not the reset net on its D pin.
set generator {}
foreach inst [$block getInsts] {
    if {![string match "u_clkgen?*" [$inst getName]] || [string match "*rpt_clk_buf*" [$inst getName]]} continue
    dict set generator $inst 1
    if {![::divider_flop $inst]} continue
    foreach pin {D Q} {
        set net [[$inst findITerm $pin] getNet]
        foreach iterm [$net getITerms] { dict set generator [$iterm getInst] 1 }
    }
}
foreach inst [dict keys $generator] {
    $inst setLocation [expr {$root_x + [::dbu 20.0]}] $root_y
}

# clk_core sinks by branch: partition clock pins, clock generation, and the top's own registers
set partition_pins {}
set generation {}
foreach sink [::clock_sinks $core_net] {
    set inst [[lindex $sink 2] getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins $sink
    } elseif {[string match "u_clkgen?*" [$inst getName]] && ([::divider_flop $inst] || ![[$inst getMaster] isSequential])} {
        lappend generation $sink
    }
}
set divider_count [llength [lsearch -all -inline [lmap sink $generation { [[[lindex $sink 2] getInst] getMaster] isSequential }] 1]]
if {$divider_count != 2} { utl::error FLW 968 "clock generation has $divider_count divider flops on clk_core, not 2" }

# clock generation: the divider flops and the bypass delays, on one buffer beside them. The bypass
# delay cells are two buffer stages short of the divider's clock-to-output time, so each gets two
# ahead. With one, the divided trees arrived 0.134 ns (clk_div2) and 0.132 ns (clk_div4) earlier in
# shift mode than in functional mode at the slow corner, 0.05 ns at the fast one (run clean-10), and
# in shift mode, where the clk_core window holds all three core domains, the lane registers of
# clk_div4 were the domain's earliest sinks.
set head [::drive_group sg13g2_buf_8 $core_net $generation]
set tap [lindex $head 2]
set dividers {}
foreach item $generation {
    set iterm [lindex $item 2]
    if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend dividers $iterm
    } else {
        ::trim_stage $iterm
        ::trim_stage $iterm
    }
}
dict set ::branches generation [list head $head target [expr {$generation_target - $route_share}] from [list $root_x $root_y] \
    taps [dict create $tap $dividers]]

# partitions: a buffer beside each clock pin, one between each pair, and a head between the pairs
set taps {}
set tap_sinks {}
foreach sink $partition_pins {
    set buffer [::drive_group sg13g2_buf_16 $core_net [list $sink]]
    lappend taps $buffer
    dict set tap_sinks [lindex $buffer 2] [list [lindex $sink 2]]
}
set head [lindex [::build_levels $core_net $taps $::trunk_masters 2] 0]
dict set ::branches partition [list head $head target [expr {1.9 - $route_share}] from [list $root_x $root_y] taps $tap_sinks]

# the top's clk_core registers; the partition pins and clock generation have left the net by now
lassign [::build_domain $core_net] head tap_sinks
dict set ::branches core [list head $head target [expr {3.2 - $route_share}] from [list $root_x $root_y] taps $tap_sinks]

# root buffer beside the clk_core pin
set root [::drive_group sg13g2_buf_16 $core_net [lmap branch {generation partition core} { dict get $::branches $branch head }]]
[[lindex $root 2] getInst] setLocation $root_x $root_y

# divided domains from their clock muxes. The forwarded clock's buffer gets a branch of its own, so that
# rpt_clk leaves its port at 3.2 ns like the registers that launch the report bus.
set forward [[$block findInst u_clkgen.u_rpt_clk_buf.u_cell] findITerm A]
foreach {branch pattern} {div2 u_clkgen?u_mux_div2?u_cell div4 u_clkgen?u_mux_div4?u_cell} {
    set mux [lindex [::instances_of sg13g2_mux2_2 $pattern] 0]
    if {$mux eq ""} { utl::error FLW 971 "clock mux $pattern is missing" }
    set mux_net [[$mux findITerm X] getNet]
    lassign [::build_domain $mux_net [list $forward]] head tap_sinks
    dict set ::branches $branch [list head $head target [expr {3.2 - $route_share}] from [$mux getLocation] taps $tap_sinks]
}
if {[$forward getNet] ne $mux_net} { utl::error FLW 977 "rpt_clk buffer is not on clk_div4" }
lassign [$forward getAvgXY] found x y
set head [::drive_group sg13g2_buf_16 $mux_net [list [list $x $y $forward]]]
set output [[$forward getInst] findITerm X]
dict set ::branches forward [list head $head target [expr {3.2 - $route_share}] from [$mux getLocation] \
    taps [dict create [lindex $head 2] [list $output]]]

# pclk from its own port, at the same 3.2 ns, because in shift mode the tester drives pclk and clk_core
# from one edge and the pclk registers meet the clk_core registers in the chains and the APB handshake
set pclk_net [[$block findBTerm pclk] getNet]
lassign [::build_domain $pclk_net] head tap_sinks
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set pclk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pclk_y [expr {[[$block getCoreArea] yMax] - [::dbu 10.0]}]
dict set ::branches pclk [list head $head target [expr {3.2 - $route_share}] from [list $pclk_x $pclk_y] taps $tap_sinks]
set root [::drive_group sg13g2_buf_16 $pclk_net [list $head]]
[[lindex $root 2] getInst] setLocation $pclk_x $pclk_y
set built $::clock_tree_index

# Taps whose sinks come early get stages ahead of their input, in three rounds, so that every tap of
# a branch lands on its target, or on the latest tap where that is at most 0.08 ns later. A later tap
# is left alone rather than the whole branch being delayed to it, which would move every register of
# the domain out of the latency plan's band.
# A buffer stage takes about 0.14 ns at the slow corner on the fitted clock wires, and a delay cell
# ahead of a tap about 0.65 ns. A tap that is early by more than a delay cell first gets delay cells, so
# that no tap carries a long string of buffer stages: 22 of them put one tap 0.67 ns past its target in
# a trial of this script, since each stage moved when they were legalized. The stages are legalized
# before each round measures, so that a round sees where the previous one's stages were placed.
set ::trim_delay 0.14
set ::coarse_delay 0.65
proc ::trim_round {branch round} {
    set target [dict get $::branches $branch target]
    set arrivals [::branch_arrivals $branch]
    if {$round == 0} {
        dict set ::branches $branch goal [expr {min([tcl::mathfunc::max $target {*}[dict values $arrivals]], $target + 0.08)}]
    }
    set goal [dict get $::branches $branch goal]
    utl::info FLW 974 [format "clock tree: %s round %d, taps %.3f to %.3f ns, aiming at %.3f ns" $branch $round \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $goal]
    set trimmed 0
    dict for {tap arrival} $arrivals {
        set offset [expr {[dict exists $::tap_offsets $tap] ? [dict get $::tap_offsets $tap] : 0.0}]
        set need [expr {$goal + $offset - $arrival}]
        set coarse [expr {max(0, int(($need - 0.1) / $::coarse_delay))}]
        for {set stage 0} {$stage < $coarse} {incr stage} {
            lassign [$tap getAvgXY] found x y
            if {!$found} { lassign [[$tap getInst] getLocation] x y }
            ::drive_group $::bulk_master [$tap getNet] [list [list $x $y $tap]]
            incr trimmed
        }
        set need [expr {$need - $coarse * $::coarse_delay}]
        set stages [expr {int($need / $::trim_delay + 0.5)}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            ::trim_stage $tap
            incr trimmed
        }
    }
    return $trimmed
}
proc ::trim_branches {branches} {
    for {set round 0} {$round < 3} {incr round} {
        ::move_off_partitions
        detailed_placement
        set trimmed 0
        foreach branch $branches {
            incr trimmed [::trim_round $branch $round]
        }
        if {!$trimmed} break
    }
}

# Long branch wires get repeaters. Then each branch whose latest tap is early by more than a delay
# cell gets a chain of them at its head, placed next to where the branch leaves its parent. Clock
# generation is trimmed first, because the divided branches count from it.
# Each clock mux drives its branches through a buffer beside it: on run clean-02 the clk_div4 mux
# drove a 457 um wire to the first trunk repeater itself and took 0.59 ns.
foreach pattern {u_clkgen?u_mux_div2?u_cell u_clkgen?u_mux_div4?u_cell} {
    set mux [lindex [::instances_of sg13g2_mux2_2 $pattern] 0]
    set mux_net [[$mux findITerm X] getNet]
    set buffer [::drive_group $repeater_master $mux_net [::clock_sinks $mux_net]]
    [[lindex $buffer 2] getInst] setLocation {*}[$mux getLocation]
}

set_propagated_clock [all_clocks]
unset_timing_derate
set ::bulk_delay 0.0
foreach branch {generation partition core div2 div4 forward pclk} {
    lassign [dict get $::branches $branch from] from_x from_y
    lassign [dict get $::branches $branch head] head_x head_y head_iterm
    set length [::microns [expr {abs($head_x - $from_x) + abs($head_y - $from_y)}]]
    set repeaters [expr {int($length / $repeater_pitch)}]
    set first [::insert_chain $head_iterm $repeater_master $repeaters $from_x $from_y]
    set target [dict get $::branches $branch target]
    if {$target <= 0.0} continue

    set arrivals [::branch_arrivals $branch]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    if {$::bulk_delay == 0.0 && $target - $latest > 1.0} {
        # delay of one bulk cell, measured on the first branch that needs one
        set probe [::insert_chain $first $bulk_master 1 $from_x $from_y]
        set ::bulk_delay [expr {[tcl::mathfunc::max {*}[dict values [::branch_arrivals $branch]]] - $latest}]
        set latest [expr {$latest + $::bulk_delay}]
        set first $probe
        utl::info FLW 972 [format "clock tree: %s delay %.3f ns" $bulk_master $::bulk_delay]
    }
    set stages [expr {$::bulk_delay > 0.0 ? int(($target - $latest - 0.1) / $::bulk_delay) : 0}]
    if {$stages > 0} { ::insert_chain $first $bulk_master $stages $from_x $from_y }
    utl::info FLW 973 [format "clock tree: %s latest tap %.3f ns as built, %d delay cells toward %.2f ns" \
        $branch $latest [expr {max($stages, 0)}] $target]
    if {$branch eq "generation"} { ::trim_branches generation }
}

::trim_branches {partition core div2 div4 forward pclk}

# The partition pins are matched within a buffer stage by the trim. The buffer beside each early pin
# is then made smaller, one size at a time while that brings it closer to the latest pin.
proc ::fine_trim {branch} {
    set arrivals [::branch_arrivals $branch]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {tap arrival} $arrivals {
        set inst [$tap getInst]
        set best [[$inst getMaster] getName]
        set best_gap [expr {$latest - $arrival}]
        foreach master {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
            if {$best_gap < 0.01} break
            replace_cell [$inst getName] $master
            set gap [expr {$latest - [dict get [::branch_arrivals $branch] $tap]}]
            if {abs($gap) >= $best_gap} break
            set best $master
            set best_gap [expr {abs($gap)}]
        }
        replace_cell [$inst getName] $best
    }
}

::move_off_partitions
detailed_placement
::fine_trim partition

# final figures, slow corner without derate
::move_off_partitions
detailed_placement
estimate_parasitics -placement
foreach branch {generation partition core div2 div4 forward pclk} {
    set arrivals [dict values [::branch_arrivals $branch]]
    utl::info FLW 975 [format "clock tree: %s, %d taps, %.3f to %.3f ns" $branch [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
unset_propagated_clock [all_clocks]
# The kept clock generator cells are free again, since no later step removes buffers, and they join
# the supply nets, which global_connect leaves alone on a dont_touch instance.
foreach name {u_clkgen.u_dly_div2.u_cell u_clkgen.u_dly_div4.u_cell u_clkgen.u_rpt_clk_buf.u_cell} {
    [$block findInst $name] setDoNotTouch 0
}
[[$block findBTerm rpt_clk] getNet] setDoNotTouch 0
global_connect

utl::info FLW 976 "clock tree: $built buffers, [expr {$::clock_tree_index - $built}] repeaters, delay cells and stages"

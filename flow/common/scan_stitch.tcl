# Where scan_in[k] already reaches a hardened block's scan_in pin, this level's flops form a segment
# ahead of that pin, and the block's own chain carries it on to scan_out[k]. Where scan_in[k] feeds a
# boundary register whose output reaches that pin, the segment ends on the boundary register.

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

proc ::scan_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    return $inputs
}

proc ::scan_output {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    return $outputs
}

# A clock net is traced back through buffers, inverters and clock gates to a port or to the first
# other cell (a clock mux), which names the domain. An odd number of inversions is kept in the name.
proc ::scan_clock_root {net} {
    set inverted 0
    set path {}
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list "[$bterm getName][expr {$inverted ? " inverted" : ""}]" $path]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 920 "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set gate_clock [$inst findITerm CLK]
        if {[$inst findITerm GCLK] ne "NULL" && $gate_clock ne "NULL"} {
            lappend path $gate_clock
            set net [$gate_clock getNet]
            continue
        }
        set inputs [::scan_inputs $inst]
        if {[llength $inputs] == 1 && [llength [::scan_output $inst]] == 1} {
            if {[string match *inv* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
            lappend path [lindex $inputs 0]
            set net [[lindex $inputs 0] getNet]
            continue
        }
        return [list "[$inst getName][expr {$inverted ? " inverted" : ""}]" [concat $path $inputs]]
    }
}

# follow a net forward through single buffers; stops at a hardened block's pin
proc ::scan_forward {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} { lappend loads $bterm }
        }
        if {[llength $loads] != 1} { return [list $net {}] }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return [list $net $iterm] }
        set outputs [::scan_output $inst]
        if {[llength [::scan_inputs $inst]] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
            return [list $net {}]
        }
        set net [[lindex $outputs 0] getNet]
    }
}

# follow a net back through single buffers to its driver; also gives the load on the driver's net
proc ::scan_backward {net {load ""}} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list $net {} $load] }
        set inst [$driver getInst]
        set inputs [::scan_inputs $inst]
        if {[llength $inputs] != 1 || [[$inst getMaster] isBlock]} { return [list $net $driver $load] }
        set load [lindex $inputs 0]
        set net [$load getNet]
    }
}

# scan flops and their domains
set flops {}
set domain {}
set clock_pins {}
set roots {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
        foreach pin [get_lib_pins -quiet */[$master getName]/*] {
            if {[get_property $pin is_register_clock]} {
                utl::error FLW 921 "scan_stitch: [$inst getName] ([$master getName]) is a register without scan input"
            }
        }
        continue
    }
    if {[$scd getNet] ne "NULL"} {
        utl::error FLW 922 "scan_stitch: [$inst getName] already has its SCD connected"
    }
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
        utl::error FLW 923 "scan_stitch: [$inst getName] has no scan enable"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots [$clock_net getName]]} {
        lassign [::scan_clock_root $clock_net] root path
        dict set roots [$clock_net getName] $root
        foreach pin $path { dict set clock_pins [[$pin getNet] getName] 1 }
    }
    lappend flops $inst
    dict set domain [$inst getName] [dict get $roots [$clock_net getName]]
}
if {![llength $flops]} {
    utl::error FLW 924 "scan_stitch: the design has no scan flops"
}

# Flops that drive a clock path (the dividers) form a domain of their own, which heads a segment behind
# a lockup latch: they are clocked about 2 ns before the domain they feed.
foreach inst $flops {
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [dict exists $clock_pins [$q getName]]} {
        dict set domain [$inst getName] "[dict get $domain [$inst getName]] divider"
    }
}

# A synchroniser's first stage feeds only the next stage's D and takes a constant, a port or another
# domain. The pair stays together in that order, so that no chain ends on a first stage.
set follower {}
set leader {}
foreach inst $flops {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set loads {}
    foreach iterm [$q getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$q getBTerms]]} continue
    set next [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || [$next findITerm SCD] eq "NULL"} continue
    if {[dict get $domain [$next getName]] ne [dict get $domain [$inst getName]]} continue
    set source "NULL"
    if {[[$inst findITerm D] getNet] ne "NULL"} {
        lassign [::scan_backward [[$inst findITerm D] getNet]] source_net source
    }
    set foreign 1
    if {$source ne "NULL" && [dict exists $domain [[$source getInst] getName]]} {
        set foreign [expr {[dict get $domain [[$source getInst] getName]] ne [dict get $domain [$inst getName]]}]
    }
    if {$foreign} {
        dict set follower [$inst getName] $next
        dict set leader [$next getName] $inst
    }
}
puts "scan_stitch: [dict size $follower] first stages fed from outside their domain kept ahead of their second stage"

# chain ends
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} { lappend chains $k }
}
set chains [lsort -integer $chains]
if {![llength $chains] || [lindex $chains end] != [llength $chains] - 1} {
    utl::error FLW 925 "scan_stitch: scan_in ports are missing or not numbered from 0: $chains"
}
set ends {}
set boundaries {}
foreach k $chains {
    set port_in [$block findBTerm "scan_in\[$k\]"]
    set port_out [$block findBTerm "scan_out\[$k\]"]
    if {$port_out eq "NULL" || [$port_in getNet] eq "NULL" || [$port_out getNet] eq "NULL"} {
        utl::error FLW 926 "scan_stitch: scan_in\[$k\] or scan_out\[$k\] is missing or unconnected"
    }
    lassign [::scan_forward [$port_in getNet]] head tail
    # A boundary register of the RTL: scan_in[k] feeds only its D, and its Q reaches a hardened block's
    # scan_in pin. It ends the segment and keeps its output wiring.
    set boundary ""
    if {$tail eq {}} {
        set loads {}
        foreach iterm [$head getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 1 && ![llength [$head getBTerms]] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            set candidate [[lindex $loads 0] getInst]
            if {[$candidate findITerm SCD] ne "NULL" && [[$candidate findITerm Q] getNet] ne "NULL"} {
                lassign [::scan_forward [[$candidate findITerm Q] getNet]] q_net q_tail
                if {$q_tail ne {}} {
                    set boundary $candidate
                    set tail $q_tail
                    dict set boundaries [$candidate getName] $k
                }
            }
        }
    }
    set start [::scan_center $port_in]
    if {$tail ne {}} {
        # segment ahead of a hardened block's chain, which must come out at scan_out[k]
        set part [$tail getInst]
        if {![regexp {^scan_in\[(\d+)\]$} [[$tail getMTerm] getName] -> index]} {
            utl::error FLW 927 "scan_stitch: scan_in\[$k\] reaches [$part getName]/[[$tail getMTerm] getName]"
        }
        set part_out [$part findITerm "scan_out\[$index\]"]
        lassign [::scan_backward [$port_out getNet]] out_net out_driver
        if {$part_out eq "NULL" || $out_driver ne $part_out} {
            utl::error FLW 928 "scan_stitch: scan_out\[$k\] is not driven by [$part getName]/scan_out\[$index\]"
        }
        set end_domain ""
        foreach pin [get_lib_pins -quiet */[[$part getMaster] getName]/*] {
            if {[get_property $pin is_clock]} {
                set iterm [$part findITerm [get_name $pin]]
                set end_domain [lindex [::scan_clock_root [$iterm getNet]] 0]
            }
        }
        if {$end_domain eq ""} {
            utl::error FLW 929 "scan_stitch: [[$part getMaster] getName] has no clock pin in Liberty"
        }
        set finish [::scan_center $tail]
        set placeholder {}
        set load {}
    } else {
        # this level's own chain replaces the constant on scan_out[k]
        lassign [::scan_backward [$port_out getNet] $port_out] placeholder driver load
        if {$driver eq "NULL" || ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 930 "scan_stitch: scan_out\[$k\] is not tied off, so it may already be stitched"
        }
        set end_domain ""
        set finish [::scan_center $port_out]
    }
    if {$boundary ne ""} {
        if {[dict get $domain [$boundary getName]] ne $end_domain} {
            utl::error FLW 934 "scan_stitch: boundary register [$boundary getName] is clocked from [dict get $domain [$boundary getName]], [$part getName] from $end_domain"
        }
        set finish [::scan_center $boundary]
    }
    dict set ends $k [dict create head $head tail $tail placeholder $placeholder load $load \
        domain $end_domain start $start finish $finish boundary $boundary]
}
if {[dict size $boundaries]} {
    puts "scan_stitch: [dict size $boundaries] boundary registers end their segments: [lsort [dict keys $boundaries]]"
}

# Items are single flops, synchroniser pairs and small domains. A domain smaller than half a chain is
# kept whole at the head of one chain, so that it costs a single lockup latch.
set count [expr {[llength $flops] - [dict size $boundaries]}]
set per_chain [expr {$count / [llength $chains]}]
set sizes {}
foreach inst $flops { dict incr sizes [dict get $domain [$inst getName]] }
set items {}
set heads {}
set grouped {}
foreach {key size} $sizes {
    if {$size * 2 < $per_chain} {
        dict set heads $key {}
    }
}
foreach inst $flops {
    set name [$inst getName]
    set key [dict get $domain $name]
    if {[dict exists $leader $name] || [dict exists $boundaries $name]} continue
    set members [list $inst]
    if {[dict exists $follower $name]} { lappend members [dict get $follower $name] }
    if {[dict exists $heads $key]} {
        dict lappend heads $key $members
    } else {
        lappend items $members
    }
}

proc ::scan_item_center {members} {
    set x 0
    set y 0
    foreach inst $members {
        lassign [::scan_center $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# chains from north to south take bands of flops from north to south
set order [lsort -real -decreasing -index 1 [lmap k $chains {
    list $k [expr {([lindex [dict get $ends $k start] 1] + [lindex [dict get $ends $k finish] 1]) / 2.0}]
}]]
set order [lmap pair $order {lindex $pair 0}]
set targets {}
set index 0
foreach k $order {
    dict set targets $k [expr {$per_chain + ($index < $count % [llength $chains] ? 1 : 0)}]
    incr index
}

# each small domain goes to the band where its centre lies, or the nearest free one
set sorted [lsort -real -decreasing -index 1 [lmap members $items {
    list $members [lindex [::scan_item_center $members] 1]
}]]
set band_heads {}
foreach {key group} $heads {
    set y [lindex [::scan_item_center [concat {*}$group]] 1]
    set above 0
    foreach entry $sorted {
        if {[lindex $entry 1] > $y} { incr above [llength [lindex $entry 0]] }
    }
    set wanted 0
    set sum 0
    foreach k $order {
        incr sum [dict get $targets $k]
        if {$above < $sum} break
        incr wanted
    }
    set best ""
    for {set step 0} {$step < [llength $order]} {incr step} {
        foreach candidate [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
            if {$best eq "" && $candidate >= 0 && $candidate < [llength $order]
                && ![dict exists $band_heads [lindex $order $candidate]]} {
                set best [lindex $order $candidate]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 931 "scan_stitch: more small clock domains than chains"
    }
    dict set band_heads $best [list $key $group]
}

# fill the bands in order; a pair that does not fit waits for the next band
set band {}
set pending [lmap entry $sorted {lindex $entry 0}]
set assigned 0
set cumulative 0
foreach k $order {
    incr cumulative [dict get $targets $k]
    set members {}
    if {[dict exists $band_heads $k]} {
        incr assigned [llength [concat {*}[lindex [dict get $band_heads $k] 1]]]
    }
    set rest {}
    foreach item $pending {
        if {$k eq [lindex $order end] || $assigned + [llength $item] <= $cumulative} {
            lappend members $item
            incr assigned [llength $item]
        } else {
            lappend rest $item
        }
    }
    set pending $rest
    dict set band $k $members
}

# boustrophedon through a set of items, from the stripe nearest to a point
proc ::scan_snake {items from} {
    if {[llength $items] < 2} { return $items }
    set centers [lmap item $items {::scan_item_center $item}]
    set xs [lmap c $centers {lindex $c 0}]
    set ys [lmap c $centers {lindex $c 1}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    set area [expr {max(1.0, double($x2 - $x1) * ($y2 - $y1))}]
    set pitch [expr {sqrt(3.0 * $area / [llength $items])}]
    set stripes [expr {max(1, 2 * round(($y2 - $y1) / $pitch / 2.0))}]
    set height [expr {max(1.0, double($y2 - $y1) / $stripes)}]
    set from_top [expr {abs([lindex $from 1] - $y2) < abs([lindex $from 1] - $y1)}]
    set from_left [expr {abs([lindex $from 0] - $x1) <= abs([lindex $from 0] - $x2)}]
    set keyed {}
    foreach item $items c $centers {
        set stripe [expr {min($stripes - 1, int(([lindex $c 1] - $y1) / $height))}]
        if {$from_top} { set stripe [expr {$stripes - 1 - $stripe}] }
        set x [lindex $c 0]
        if {($stripe % 2 == 0) != $from_left} { set x [expr {-$x}] }
        lappend keyed [list $item $stripe $x]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}

# Within a chain the small domain comes first and the domain of the chain's end last. A lockup latch
# on the clock of the flop before it holds the data for half a cycle wherever the domain changes.
set table {}
set serial 0
set lockup_total 0
foreach k $chains {
    set head [dict get $ends $k head]
    set tail [dict get $ends $k tail]
    set end_domain [dict get $ends $k domain]
    set groups {}
    set first ""
    if {[dict exists $band_heads $k]} {
        lassign [dict get $band_heads $k] first group
        dict set groups $first $group
    }
    foreach item [dict get $band $k] {
        dict lappend groups [dict get $domain [[lindex $item 0] getName]] $item
    }
    set keys [lmap pair [lsort -integer -index 1 [lmap key [dict keys $groups] {
        list $key [llength [concat {*}[dict get $groups $key]]]
    }]] {lindex $pair 0}]
    if {$first ne ""} { set keys [concat [list $first] [lsearch -all -inline -exact -not $keys $first]] }
    if {$end_domain in $keys} { set keys [concat [lsearch -all -inline -exact -not $keys $end_domain] [list $end_domain]] }
    # The dividers are clocked about 3 ns before the port budget's reference, so another domain comes
    # between them and scan_in: in a trial of this script (run top-13) scan_in[0] fed the divider
    # over 1 mm of wire, and that path missed setup in functional mode by 0.027 ns. The swap keeps
    # the number of lockup latches.
    if {[string match "* divider" [lindex $keys 0]] && [llength $keys] > 2} {
        set keys [concat [list [lindex $keys 1] [lindex $keys 0]] [lrange $keys 2 end]]
    }

    set point [dict get $ends $k start]
    set sequence {}
    foreach key $keys {
        foreach item [::scan_snake [dict get $groups $key] $point] {
            lappend sequence {*}$item
            set point [::scan_center [lindex $item end]]
        }
    }
    if {[dict get $ends $k boundary] ne ""} {
        lappend sequence [dict get $ends $k boundary]
    }
    if {![llength $sequence]} {
        utl::error FLW 932 "scan_stitch: chain $k has no flops"
    }
    if {[dict exists $follower [[lindex $sequence end] getName]]} {
        utl::error FLW 933 "scan_stitch: chain $k would end on [[lindex $sequence end] getName]"
    }

    # connect
    set net $head
    set previous ""
    set lockups 0
    foreach inst [concat $sequence [list ""]] {
        if {$previous ne ""} {
            set from [dict get $domain [$previous getName]]
            set to [expr {$inst ne "" ? [dict get $domain [$inst getName]] : $end_domain}]
            if {$to ne "" && $to ne $from} {
                incr serial
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$serial"]
                set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$serial"]
                set box [$previous getBBox]
                foreach cell [list $latch $tie] {
                    $cell setLocation [$box xMin] [$box yMin]
                    $cell setPlacementStatus PLACED
                }
                set reset [odb::dbNet_create $block "scan_lockup_reset_$serial"]
                [$tie findITerm L_HI] connect $reset
                [$latch findITerm RESET_B] connect $reset
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_q_$serial"]
                [$latch findITerm Q] connect $net
                incr lockups
                incr lockup_total
            }
        }
        if {$inst eq ""} break
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set net [$q getNet]
        set previous $inst
    }

    # end of the segment or the chain
    if {$tail ne ""} {
        if {[dict get $ends $k boundary] eq ""} {
            $tail disconnect
            $tail connect $net
        }
        set ending "[[$tail getInst] getName]/[[$tail getMTerm] getName]"
    } else {
        # the tie goes once nothing else shares it
        set placeholder [dict get $ends $k placeholder]
        set load [dict get $ends $k load]
        set tie [[$placeholder getFirstOutput] getInst]
        $load disconnect
        if {[string match *dbBTerm* $load]} {
            # a switching output port needs a buffer of its own, and the port buffering ran while
            # scan_out was still tied off
            set master [[ord::get_db] findMaster sg13g2_buf_4]
            set buffer [odb::dbInst_create $block $master "scan_out_buffer_$k"]
            [$buffer findITerm A] connect $net
            set out_net [odb::dbNet_create $block "scan_out_net_$k"]
            [$buffer findITerm X] connect $out_net
            $load connect $out_net
            set core [$block getCoreArea]
            set pin [$load getBBox]
            set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
            set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        } else {
            $load connect $net
        }
        if {[llength [$placeholder getITerms]] == 1 && ![llength [$placeholder getBTerms]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $placeholder
        }
        set ending "scan_out\[$k\]"
    }
    set line [list $k "scan_in\[$k\]" "scan_out\[$k\]" [llength $sequence] $lockups $ending \
        [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
    lappend table $line
    puts "scan_stitch: chain $k: [llength $sequence] flops, $lockups lockup latches, [join $keys { -> }], ends at $ending"
}

global_connect

# chain table for the shift simulation
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set path $::env(SCAN_CHAINS_FILE)
} else {
    set path $::env(RESULTS_DIR)/scan_chains.tsv
}
set file [open $path w]
puts $file [join {chain scan_in scan_out flops lockups ends_at first last} "\t"]
foreach line $table { puts $file [join $line "\t"] }
close $file
puts "scan_stitch: [llength $flops] flops in [llength $chains] chains, $lockup_total lockup latches, table in $path"

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set level [$block getName]
set per_micron [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc note {message} {
    puts "  $message"
}

proc um {value} {
    return [expr {double($value) / $::per_micron}]
}

proc flat_name {object} {
    return [string map {/ .} [$object getName]]
}

# area of the union of boxes {x1 y1 x2 y2}, clipped to a box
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

proc box_list {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [flat_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc one_macro {master pattern} {
    set found [macros_of $master $pattern]
    if {[llength $found] != 1} {
        fail "expected one $master matching $pattern, found [llength $found]"
        return ""
    }
    return [lindex $found 0]
}

# a hard blockage must cover the macro and its halo, clipped to the core
proc check_halo {inst halo} {
    if {$inst eq ""} return
    set core [box_list [$::block getCoreArea]]
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    set want [list [expr {max($x1 - $halo, [lindex $core 0])}] [expr {max($y1 - $halo, [lindex $core 1])}] \
        [expr {min($x2 + $halo, [lindex $core 2])}] [expr {min($y2 + $halo, [lindex $core 3])}]]
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        lassign [box_list [$blockage getBBox]] b1 b2 b3 b4
        if {$b1 <= [lindex $want 0] + 0.001 && $b2 <= [lindex $want 1] + 0.001 && $b3 >= [lindex $want 2] - 0.001 && $b4 >= [lindex $want 3] - 0.001} {
            return
        }
    }
    fail "[flat_name $inst] has no hard blockage for its $halo um halo"
}

proc check_macro {inst orientation} {
    if {$inst eq ""} return
    if {[$inst getOrient] ne $orientation} {
        fail "[flat_name $inst] is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[flat_name $inst] is [$inst getPlacementStatus], not fixed"
    }
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.001}]
}

# ports on one edge and layer; returns the ports' positions along the edge
proc pin_positions {ports side layer} {
    set die [box_list [$::block getDieArea]]
    set positions {}
    foreach name $ports {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "port $name is missing"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fail "port $name is not placed"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        lassign [box_list $box] x1 y1 x2 y2
        set on_edge [switch $side {
            west  { near $x1 [lindex $die 0] }
            east  { near $x2 [lindex $die 2] }
            south { near $y1 [lindex $die 1] }
            north { near $y2 [lindex $die 3] }
        }]
        if {!$on_edge} {
            fail "port $name is not on the $side edge"
        }
        if {[[$box getTechLayer] getName] ne $layer} {
            fail "port $name is on [[$box getTechLayer] getName], not $layer"
        }
        lappend positions [expr {$side in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
    }
    return $positions
}

proc signal_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set group {}
        foreach bterm [$::block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            if {[string match $glob [$bterm getName]]} { lappend group [$bterm getName] }
        }
        if {![llength $group]} {
            fail "no port matches $pattern"
        }
        lappend found {*}$group
    }
    return $found
}

# utilization: standard cells (ties included; fill, tap and decap cells left out) over the core area
# that macros do not cover. The target is met when the figure rounds to 52% or less.
set core [box_list [$block getCoreArea]]
set taken {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend taken [box_list [$inst getBBox]]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign $core cx1 cy1 cx2 cy2
set free [expr {($cx2 - $cx1) * ($cy2 - $cy1) - [union_area $taken $core]}]
set utilization [expr {100.0 * $cell_area / $free}]
set target 52.0
note [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 free), target %.0f%%" $utilization $cell_area $free $target]
if {$utilization >= $target + 0.5} {
    fail [format "utilization %.1f%% is over the %.0f%% target" $utilization $target]
}

# routing layers of the level
set top_layer [dict get {corr_part Metal5 corr_top TopMetal1} $level]
set supply_layer [dict get {corr_part TopMetal1 corr_top TopMetal2} $level]
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to $top_layer"
}
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} continue
        if {[[$decoder getLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
            fail "net [$net getName] is routed above $top_layer"
            break
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    if {$layers ne [list $supply_layer]} {
        fail "supply [$net getName] has pins on {$layers}, not $supply_layer"
    }
}

if {$level eq "corr_part"} {
    lassign $core left bottom right top

    # accumulators flush in the corners with pins toward the channel, code SRAM at the channel's east end
    set accumulator RM_IHPSG13_2P_512x32_c2_bm_bist
    set corners {
        *u_acc_b0i*u_mem R0 left  top
        *u_acc_b0q*u_mem R0 right top
        *u_acc_b1i*u_mem MX left  bottom
        *u_acc_b1q*u_mem MX right bottom
    }
    foreach {pattern orientation side end} $corners {
        set inst [one_macro $accumulator $pattern]
        if {$inst eq ""} continue
        check_macro $inst $orientation
        check_halo $inst 10.0
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        set flush_x [expr {$side eq "left" ? [near $x1 $left] : [near $x2 $right]}]
        set flush_y [expr {$end eq "top" ? [near $y2 $top] : [near $y1 $bottom]}]
        if {!$flush_x || !$flush_y} {
            fail "[flat_name $inst] is not flush with the $end $side corner of the core"
        }
    }
    set sram_height [um [[[ord::get_db] findMaster $accumulator] getHeight]]
    set channel_bottom [expr {$bottom + $sram_height}]
    set channel_top [expr {$top - $sram_height}]

    set code [one_macro RM_IHPSG13_1P_512x16_c2_bm_bist *u_code*u_mem]
    check_macro $code R0
    check_halo $code 20.0
    if {$code ne ""} {
        lassign [box_list [$code getBBox]] x1 y1 x2 y2
        if {![near $x2 $right] || $y1 < $channel_bottom + 20.0 || $y2 > $channel_top - 20.0} {
            fail "u_code SRAM is not at the channel's east end with room for its halo"
        }
    }

    # every pin on the west edge, Metal3, inside the channel
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
    }
    foreach name $ports y [pin_positions $ports west Metal3] {
        if {$y eq ""} continue
        if {$y < $channel_bottom || $y > $channel_top} {
            fail "port $name at y $y is outside the channel ($channel_bottom to $channel_top)"
        }
    }
    note "[llength $ports] pins on the west edge"
}

if {$level eq "corr_top"} {
    lassign $core left bottom right top

    # partitions stacked on the east edge, u_part0 north, channels of 30 um at most, peak band below
    set previous ""
    foreach index {0 1 2 3} {
        set inst [one_macro corr_part *u_part$index]
        if {$inst eq ""} continue
        check_macro $inst R0
        check_halo $inst 10.0
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        if {![near $x2 $right]} {
            fail "u_part$index is not against the east edge of the core"
        }
        if {$index == 0 && ![near $y2 $top]} {
            fail "u_part0 is not at the north edge of the core"
        }
        if {$previous ne ""} {
            set channel [expr {$previous - $y2}]
            note [format "channel above u_part%d: %.2f um" $index $channel]
            if {$channel < 0 || $channel > 30.0} {
                fail [format "channel above u_part%d is %.2f um, not 0 to 30 um" $index $channel]
            }
        }
        if {$index == 3} {
            note [format "peak band below u_part3: %.2f um" [expr {$y1 - $bottom}]]
            if {[near $y1 $bottom]} {
                fail "u_part3 is at the south edge of the core, with no peak band below it"
            }
        }
        set previous $y1
    }

    # west edge in the neighbor's order, north to south
    set groups {fe_rx_i[*] fe_rx_q[*] fe_host_i[*] fe_host_q[*] fe_valid clk_core rst_n rpt_data[*] rpt_valid rpt_clk}
    set above ""
    foreach group $groups {
        set positions [pin_positions [signal_ports [list $group]] west Metal3]
        if {![llength $positions]} continue
        set highest [tcl::mathfunc::max {*}$positions]
        set lowest [tcl::mathfunc::min {*}$positions]
        if {$above ne "" && $highest >= $above} {
            fail "$group is not south of the group before it on the west edge"
        }
        set above $lowest
    }
    pin_positions [signal_ports {pclk presetn apb_*}] north Metal4
    pin_positions [signal_ports {scan_* test_mode}] south Metal4

    # TopMetal2 lines wider than 5 um keep 5 um to a neighbor that runs beside them for over 50 um
    set lines {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
                lappend lines [box_list $shape]
            }
        }
    }
    set wide 0
    foreach first $lines {
        lassign $first ax1 ay1 ax2 ay2
        if {min($ax2 - $ax1, $ay2 - $ay1) <= 5.0} continue
        incr wide
        foreach second $lines {
            if {$second eq $first} continue
            lassign $second bx1 by1 bx2 by2
            set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
            set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
            set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
            if {($gap_y > 0 && $gap_y < 5.0 && $run_x > 50.0) || ($gap_x > 0 && $gap_x < 5.0 && $run_y > 50.0)} {
                fail "TopMetal2 line at [lrange $first 0 1] is wider than 5 um and within 5 um of another"
            }
        }
    }
    note "[llength $lines] TopMetal2 supply lines, $wide wider than 5 um"
}

# pin spacing: pins of one layer on one edge must not overlap and must keep the layer's minimum
# spacing, and each must be at least the layer's minimum width along the edge
set tech [[ord::get_db] getTech]
lassign [box_list [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_list $box] x1 y1 x2 y2
            set layer_name [[$box getTechLayer] getName]
            foreach side {west east south north} touches [list [near $x1 $die_x1] [near $x2 $die_x2] [near $y1 $die_y1] [near $y2 $die_y2]] {
                if {!$touches} continue
                set along [expr {$side in {west east} ? [list $y1 $y2] : [list $x1 $x2]}]
                dict lappend edge_pins "$side $layer_name" [list {*}$along [$bterm getName]]
            }
        }
    }
}
if {![dict size $edge_pins]} {
    fail "no signal pin lies on an edge of the die"
}
dict for {key pins} $edge_pins {
    lassign $key side layer_name
    set layer [$tech findLayer $layer_name]
    set spacing [um [$layer getSpacing]]
    set width [um [$layer getWidth]]
    set pins [lsort -real -index 0 $pins]
    set count [llength $pins]
    set closest ""
    set crowded 0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $pins $i] low high name
        if {$high - $low < $width - 0.0005} {
            fail [format "port %s on the %s edge is %.3f um wide, under the %s minimum width of %.3f um" $name $side [expr {$high - $low}] $layer_name $width]
        }
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $pins $j] next_low next_high next_name
            if {$next_name eq $name} continue
            set gap [expr {$next_low - $high}]
            if {$closest eq "" || $gap < $closest} { set closest $gap }
            if {$gap >= $spacing - 0.0005} break
            incr crowded
            if {$crowded <= 10} {
                set what [expr {$gap < 0 ? "overlaps" : [format "is %.3f um from" $gap]}]
                fail [format "port %s at %.3f to %.3f um %s port %s at %.3f to %.3f um on the %s edge (%s, minimum spacing %.3f um)" \
                    $next_name $next_low $next_high $what $name $low $high $side $layer_name $spacing]
            }
        }
    }
    if {$crowded > 10} {
        fail "[expr {$crowded - 10}] more pairs of $layer_name pins on the $side edge are too close"
    }
    set closest [expr {$closest eq "" ? "-" : [format "%.3f um" $closest]}]
    note [format "%s edge, %s: %d pins, closest gap %s, minimum spacing %.3f um, minimum width %.3f um" $side $layer_name \
        [llength [lsort -unique [lmap entry $pins {lindex $entry 2}]]] $closest $spacing $width]
}

# scan chains run from each scan_in port through SCD pins to its scan_out port. Before stitching every
# SCD pin is tied, and the chains cannot be checked.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        # a register output can also reach a functional port through its output buffer
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
                continue
            }
            # a partition's chain j runs from its scan_in[j] to its scan_out[j]
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> j]} {
                set out [$inst findITerm "scan_out\[$j\]"]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                continue
            }
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
            }
            set inputs 0
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} { incr inputs }
            }
            # buffers, inverters and the lockup latch's data input pass the chain on
            if {[llength $outputs] == 1 && ($inputs == 1 || ([string match *dll* [[$inst getMaster] getName]] && $pin eq "D"))} {
                lappend queue [lindex $outputs 0]
            }
        }
    }
    return $found
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    lappend scan_flops $inst
    set net [$scd getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match *tie* [[[$driver getInst] getMaster] getName]]} { incr stitched }
    if {[llength [$net getBTerms]]} { incr stitched }
}
set check_scan [expr {[info exists ::env(CHECK_SCAN)] && $::env(CHECK_SCAN)}]
if {$stitched == 0} {
    note "scan chains are not yet checked: none of [llength $scan_flops] scan flops has a stitched SCD pin"
    if {$check_scan} {
        fail "scan chains were asked for, but the design has none"
    }
} else {
    set chains [dict get {corr_part 2 corr_top 8} $level]
    set in_chain {}
    for {set k 0} {$k < $chains} {incr k} {
        set bterm [$block findBTerm "scan_in\[$k\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "scan_in\[$k\] is missing"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set ended ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                fail "chain $k branches or breaks after $length flops ([llength $loads] scan loads)"
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                set ended $object
                break
            }
            if {[dict exists $in_chain [$object getName]]} {
                fail "chain $k meets [flat_name $object] a second time"
                break
            }
            dict set in_chain [$object getName] $k
            incr length
            set net [[$object findITerm Q] getNet]
            if {$net eq "NULL"} {
                fail "chain $k ends at [flat_name $object], whose Q is unconnected"
                break
            }
        }
        note "chain $k: $length flops, ends at $ended"
        if {$ended ne "scan_out\[$k\]"} {
            fail "chain $k does not end at scan_out\[$k\]"
        }
    }
    set missing [expr {[llength $scan_flops] - [dict size $in_chain]}]
    if {$missing} {
        fail "$missing scan flops are in no chain"
    }
}

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures problems in $level"
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $level"

set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set build [setting BUILD_DIR $project/build]
set out [setting OUT_DIR $build/ownchecks]
set part_results [setting PART_RESULTS $build/corr_part/results/ihp-sg13g2/corr_part/base_eco]
set top_results [setting TOP_RESULTS $build/corr_top/results/ihp-sg13g2/corr_top/base]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [setting SRAM_LIB_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
file mkdir $out

set ::failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {what} {
    if {$::failures} {
        puts "$what FAILED: $::failures problems"
        exit 1
    }
    puts "$what PASSED"
}

# Sign-off extracts each routed level once with the kit's rules and cut resistances, and scales every
# capacitance by 1.12 for maximum RC (slow corner) and by 0.88 for minimum RC (fast corner). The flow's
# databases carry cut resistances ten times lower, from the platform's estimates, so they are set again.
set rc_corners {slow max_rc fast min_rc}
proc extract_corners {stem} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules

    # adjust_rc scales the extracted values, not the last adjusted ones
    foreach {rc factor} {max_rc 1.12 min_rc 0.88} {
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef $stem.$rc.spef
        if {![file exists $stem.$rc.spef] || ![file size $stem.$rc.spef]} { error "the extraction wrote no $stem.$rc.spef" }
        puts "wrote $stem.$rc.spef, capacitance x $factor"
    }
}

# the partition's netlist and parasitics from its final database
if {[setting FLAT_PREPARE 0] eq "part"} {
    file delete -force {*}[glob -nocomplain $out/corr_part.*]
    read_db [setting PART_ODB $part_results/6_final.odb]
    extract_corners $out/corr_part
    write_verilog $out/corr_part.v
    puts "prepared $out/corr_part.v from $part_results"
    exit 0
}

# the top's netlist and parasitics from its latest database, placement estimates before it is routed
if {[setting FLAT_PREPARE 0]} {
    set odb [setting TOP_ODB ""]
    if {$odb eq ""} {
        foreach stage {6_final 5_route 5_1_grt 4_cts 3_place} {
            if {[file exists $top_results/$stage.odb]} {
                set odb $top_results/$stage.odb
                break
            }
        }
    }
    if {$odb eq "" || ![file exists $odb]} {
        fail "no database of the top in $top_results"
        finish "PREPARE"
    }
    file delete -force {*}[glob -nocomplain $out/corr_top.*]
    read_db $odb
    if {[file tail $odb] eq "6_final.odb"} {
        extract_corners $out/corr_top
    } else {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        source $platform/setRC.tcl
        set_wire_rc -clock -layers {Metal4 Metal5}
        estimate_parasitics -placement -spef_file $out/corr_top.placed.spef
    }
    write_verilog $out/corr_top.v
    set handle [open $out/corr_top.source w]
    puts $handle $odb
    close $handle
    puts "prepared $out/corr_top.v and its parasitics from $odb"
    exit 0
}

set corner [setting CORNER slow]
set mode [setting MODE func]
if {$corner ni {slow fast} || $mode ni {func shift}} {
    fail "corner $corner or mode $mode is unknown"
    finish "FLAT TIMING"
}
set tag ${mode}_$corner
set rc [dict get $rc_corners $corner]

# views of the corner
set stdcell [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$stdcell.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram_dir/${sram}_$sram_corner.lib
}

# netlists and parasitics as prepared, each netlist written with its extraction
set part_netlist $out/corr_part.v
set part_spef $out/corr_part.$rc.spef
set top_netlist $out/corr_top.v
set top_spef $out/corr_top.$rc.spef
set top_source ""
if {[file exists $out/corr_top.source]} {
    set top_source [string trim [read [open $out/corr_top.source]]]
    if {[file tail $top_source] ne "6_final.odb"} { set top_spef $out/corr_top.placed.spef }
}
foreach file [list $part_netlist $part_spef $top_netlist $top_spef $out/corr_top.source] {
    if {![file exists $file]} { fail "$file is missing" }
}
if {$::failures} { finish "FLAT TIMING $tag" }
read_verilog $part_netlist
read_verilog $top_netlist
link_design corr_top

set partitions {}
foreach inst [get_cells -quiet u_part*] { lappend partitions [get_full_name $inst] }
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
    fail "expected four partitions, found [llength $partitions]"
}

# parasitics of the RC corner, the partition's once for each copy
foreach inst $partitions {
    if {![read_spef -path $inst $part_spef]} { fail "$part_spef was not read on $inst" }
}
if {![read_spef $top_spef]} { fail "$top_spef was not read" }
if {$top_spef eq "$out/corr_top.$rc.spef"} {
    set top_parasitics "extracted at [dict get {max_rc {maximum RC} min_rc {minimum RC}} $rc], $top_spef"
} else {
    set top_parasitics "placement estimate $top_spef, no RC corner"
}

# the name map of a SPEF and those of its D_NETs whose connections match a pattern
proc spef_nets {file make_pattern} {
    set handle [open $file]
    set map [dict create]
    set header {}
    set nets {}
    set section head
    set pattern ""
    while {[gets $handle line] >= 0} {
        set line [string trimright $line]
        if {$line in {*NAME_MAP *PORTS}} {
            set section [dict get {*NAME_MAP map *PORTS ports} $line]
        } elseif {[string match {\*D_NET *} $line]} {
            if {$pattern eq ""} { set pattern [{*}$make_pattern $map] }
            set section conn
            set block [list $line]
            set keep 0
        } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
            dict set map $index $name
        } elseif {$section eq "head"} {
            lappend header $line
        } elseif {$section in {conn body}} {
            lappend block $line
            if {$line eq "*CAP"} { set section body }
            if {$section eq "conn" && [regexp $pattern $line]} { set keep 1 }
            if {$line eq "*END"} {
                if {$keep} { lappend nets $block }
                set section between
            }
        }
    }
    close $handle
    return [list $header $map $nets]
}

proc port_pattern {map} {
    return {^\*P }
}

proc partition_pattern {partitions map} {
    set names $partitions
    dict for {index name} $map {
        if {$name in $partitions} { lappend names "\\$index" }
    }
    return "^\\*I ([join $names |]):"
}

# a unit of a SPEF header, in ohms or farads
proc spef_unit {header key} {
    foreach line $header {
        if {[regexp "^\\*$key (\\S+) (\\S+)" $line -> value unit]} {
            return [expr {$value * [dict get {OHM 1 KOHM 1e3 PF 1e-12 FF 1e-15} $unit]}]
        }
    }
    error "no $key in the SPEF header"
}

# a SPEF node by its full name, the map's text kept as written
proc spef_node {token map prefix} {
    if {[regexp {^(\*[0-9]+):(.*)$} $token -> index suffix] && [dict exists $map $index]} {
        return "$prefix[dict get $map $index]:$suffix"
    }
    if {[dict exists $map $token]} { return "$prefix[dict get $map $token]" }
    return "$prefix$token"
}

# The timer keeps one parasitic network for each net at its highest level, so a net through a partition pin
# is timed on the top's wire alone, and the driver of a partition output sees no wire at all. Each such net
# is written again as one D_NET: the top's wire and the partition's wire behind each of its pins, joined at
# an internal node in place of the pin. Coupling capacitance is grounded on this net's node, as the timer
# does with every coupling capacitance it reads.
set boundary_spef $out/boundary_$tag.spef
lassign [spef_nets $part_spef port_pattern] part_header part_map part_nets
lassign [spef_nets $top_spef [list partition_pattern $partitions]] top_header top_map top_nets

# the partition's values in the top's units
set scale(C) [expr {[spef_unit $part_header C_UNIT] / [spef_unit $top_header C_UNIT]}]
set scale(R) [expr {[spef_unit $part_header R_UNIT] / [spef_unit $top_header R_UNIT]}]
foreach block $part_nets {
    foreach line $block {
        if {[regexp {^\*P (\S+) } $line -> port]} { set behind($port) $block }
    }
}
set handle [open $boundary_spef w]
puts $handle [join $top_header \n]
foreach top_block $top_nets {
    set top_name [spef_node [lindex [split [lindex $top_block 0] " "] 1] $top_map ""]
    set pieces [list [list $top_block $top_map ""]]
    set junctions [dict create]
    foreach line $top_block {
        if {![regexp {^\*I (\S+):(\S+) } $line -> index port]} continue
        set instance [expr {[dict exists $top_map $index] ? [dict get $top_map $index] : $index}]
        if {$instance ni $partitions} continue
        set junction "$top_name:[expr {900000000 + [dict size $junctions]}]"
        dict set junctions "$index:$port" $junction
        if {[info exists behind($port)]} { lappend pieces [list $behind($port) $part_map "$instance/" $port $junction] }
    }

    set connections {}
    set grounded {}
    set couplings {}
    set resistors {}
    foreach piece $pieces {
        lassign $piece block map prefix port junction
        set factor(C) [expr {$prefix eq "" ? 1.0 : $scale(C)}]
        set factor(R) [expr {$prefix eq "" ? 1.0 : $scale(R)}]
        set section ""
        foreach line [lrange $block 1 end] {
            if {$line in {*CONN *CAP *RES *END}} {
                set section $line
                continue
            }
            set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
            set nodes {}
            foreach token [lrange $fields 1 end-1] {
                if {$prefix ne "" && $token eq $port} {
                    lappend nodes $junction
                } elseif {$prefix eq "" && [dict exists $junctions $token]} {
                    lappend nodes [dict get $junctions $token]
                } else {
                    lappend nodes [spef_node $token $map $prefix]
                }
            }
            switch -- $section {
                *CONN {
                    set pin [lindex $fields 1]
                    if {($prefix ne "" && [lindex $fields 0] eq "*P") || ($prefix eq "" && [dict exists $junctions $pin])} continue
                    lappend connections [join [list [lindex $fields 0] [spef_node $pin $map $prefix] {*}[lrange $fields 2 end]] " "]
                }
                *CAP {
                    set value [expr {[lindex $fields end] * $factor(C)}]
                    if {[llength $nodes] == 1} {
                        lappend grounded [list [lindex $nodes 0] $value]
                    } else {
                        lappend couplings [list {*}$nodes $value]
                    }
                }
                *RES { lappend resistors [list {*}[lrange $nodes 0 1] [expr {[lindex $fields end] * $factor(R)}]] }
            }
        }
    }
    set own [dict create]
    foreach resistor $resistors {
        dict set own [lindex $resistor 0] 1
        dict set own [lindex $resistor 1] 1
    }
    foreach cap $grounded { dict set own [lindex $cap 0] 1 }
    foreach coupling $couplings {
        lassign $coupling first second value
        lappend grounded [list [expr {[dict exists $own $first] || ![dict exists $own $second] ? $first : $second}] $value]
    }
    set total 0.0
    foreach cap $grounded { set total [expr {$total + [lindex $cap 1]}] }

    puts $handle "*D_NET $top_name [format %.6g $total]\n*CONN"
    puts $handle [join $connections \n]
    puts $handle "*CAP"
    set count 0
    foreach cap $grounded { puts $handle "[incr count] [join $cap { }]" }
    puts $handle "*RES"
    set count 0
    foreach resistor $resistors { puts $handle "[incr count] [join $resistor { }]" }
    puts $handle "*END\n"
}
close $handle
if {![llength $top_nets]} {
    fail "no net of $top_spef reaches a partition pin"
} elseif {![read_spef $boundary_spef]} {
    fail "$boundary_spef was not read"
}

# every driver with a load must be annotated in full
proc load_count {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} { set net [[$pin term] net] }
    if {$net eq "NULL"} { return 0 }
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} { incr count }
    }
    $pins finish
    return $count
}
report_parasitic_annotation -report_unannotated > $out/annotation_$tag.txt
set unloaded 0
set missing {}
set section ""
set counts 0
foreach line [split [read [open $out/annotation_$tag.txt]] \n] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        incr counts
        if {$section eq "partially unannotated" && $count} {
            fail "$count drivers are partly annotated ($out/annotation_$tag.txt)"
        }
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [load_count $pin]} {
            lappend missing $name
        } else {
            incr unloaded
        }
    } elseif {$line ne "" && $section eq ""} {
        fail "annotation report line not understood: $line"
    }
}
if {$counts != 2} {
    fail "$out/annotation_$tag.txt does not give both driver counts"
}
if {[llength $missing]} {
    fail "[llength $missing] drivers with loads have no parasitics, among them [join [lrange $missing 0 4] {, }]"
}

# Constraints of the mode as sign-off reads them, with the tree taken as built. With SIGNOFF_MODE set,
# scan_en is held low in functional mode and the report bus is timed for hold, unlike the flow's view.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set sdc [setting SDC $project/constraints/corr_top.$mode.sdc]
source $sdc

puts "flat timing, mode $mode, corner $corner"
puts "  top: netlist written from $top_source"
puts "  top parasitics: $top_parasitics"
puts "  partition: $part_netlist, parasitics $part_spef on [join $partitions {, }]"
puts "  boundary: [llength $top_nets] nets through partition pins joined in $boundary_spef"
puts "  annotation: every driver with a load, $unloaded drivers without a load left out"
puts "  constraints: $sdc"

proc ns {value} {
    return [format %.3f $value]
}

# slack per capture clock
set report [open $out/flat_timing_$tag.txt w]
puts $report "mode $mode corner $corner\ntop netlist written from $top_source\ntop parasitics $top_parasitics\npartition parasitics $part_spef\nboundary nets $boundary_spef"
puts [format "%-10s %-6s %9s %9s %7s" clock check wns tns failing]
puts $report [format "%-10s %-6s %9s %9s %7s" clock check wns tns failing]
set clocks {}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { lappend clocks [get_name $clock] }
}

# find_timing_paths -to a clock leaves out clock-gating checks, so paths are taken from every group
# and sorted by their capture clock.
proc capture_clock {path} {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} { return unclocked }
    return [get_name $clock]
}

foreach {check side} {setup max hold min} {
    set wns [dict create]
    set tns [dict create]
    set failing [dict create]
    set example [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [capture_clock $path]
        set slack [get_property $path slack]
        if {![dict exists $wns $clock] || $slack < [dict get $wns $clock]} {
            dict set wns $clock $slack
            dict set example $clock "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
        set clock [capture_clock $path]
        dict incr failing $clock
        dict set tns $clock [expr {([dict exists $tns $clock] ? [dict get $tns $clock] : 0.0) + [get_property $path slack]}]
    }
    foreach clock [lsort -unique [concat $clocks [dict keys $wns]]] {
        if {![dict exists $wns $clock]} {
            set line [format "%-10s %-6s %9s" $clock $check "no paths"]
        } else {
            set line [format "%-10s %-6s %9s %9s %7d" $clock $check [ns [dict get $wns $clock]] \
                [ns [expr {[dict exists $tns $clock] ? [dict get $tns $clock] : 0.0}]] \
                [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : 0}]]
        }
        puts $line
        puts $report $line
        if {[dict exists $example $clock]} { puts $report "           worst [dict get $example $clock]" }
        if {[dict exists $wns $clock] && [dict get $wns $clock] < 0} {
            fail "$check slack [ns [dict get $wns $clock]] ns at $clock ([dict get $failing $clock] endpoints), worst [dict get $example $clock]"
        }
    }
}

proc compare_slack {a b} {
    return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}

# paths through the partition boundary, clock pins aside
set boundary {}
foreach inst $partitions {
    foreach pin [get_pins $inst/*] {
        if {[get_property $pin lib_pin_name] ne "clk_core" && [get_name $pin] ne "clk_core"} { lappend boundary $pin }
    }
}
foreach {check side} {setup max hold min} {
    puts "worst $check paths through a partition boundary"
    puts $report "worst $check paths through a partition boundary"
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1]
    set paths [lrange [lsort -command compare_slack $paths] 0 9]
    if {![llength $paths]} {
        fail "no $check path crosses a partition boundary"
    }
    foreach path $paths {
        set line [format "  %8s  %s -> %s" [ns [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $report $line
    }
}
close $report
report_checks -through $boundary -path_delay min_max -group_path_count 3 -fields {slew cap input_pins} \
    -digits 3 > $out/flat_paths_$tag.rpt

# clock-tree slew, only against a limit that the constraints set on clock paths
set clock_slew_limit ""
set text [read [open $sdc]]
foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line] && [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        set clock_slew_limit $value
    }
}
if {$clock_slew_limit eq ""} {
    puts "clock-tree slew: the constraints of mode $mode set no set_max_transition -clock_path, so no limit is checked"
} else {
    set over 0
    set worst 0.0
    set checked 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
        incr checked
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $clock_slew_limit} {
            incr over
            if {$over <= 20} { puts "  clock slew [ns $slew] ns at [get_full_name $pin]" }
        }
    }
    puts "clock-tree slew: $checked pins of the clock network, worst [ns $worst] ns against [ns $clock_slew_limit] ns"
    if {!$checked} { fail "no clock-network pin found for the slew limit" }
    if {$over} { fail "$over clock-tree pins over the slew limit of $clock_slew_limit ns" }
}

# propagated rise arrival at a clock pin, late, in ns for each clock that reaches it
proc clock_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
    }
    $paths finish
    return $found
}

# register base name and the unit that holds it: u_part0/u_pass.dump_data[3]$_DFFE_PN0P_ gives u_part0/u_pass and dump_data
proc register_name {instance} {
    regsub {\$.*$} $instance {} name
    regsub -all {\[[0-9]+\]} $name {} name
    set cut [expr {max([string last . $name], [string last / $name])}]
    if {$cut < 0} { return [list "" $name] }
    return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

foreach script [setting FLAT_THEN ""] {
    source [file join $project scripts $script]
}

finish "FLAT TIMING $tag"

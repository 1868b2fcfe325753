if {[info commands clock_arrivals] eq "" || [info commands fail] eq ""} {
    puts "FAIL crossing_report.tcl runs inside flat_timing.tcl (FLAT_THEN), on the linked flat design"
    exit 1
}
if {$mode ne "func"} {
    puts "crossings: the divided clocks exist only in mode func, so mode $mode has no crossing report"
    return
}

set skew_limit 0.5
set domains {clk_core clk_div2 clk_div4}
set failures_before $::failures

# every synchronous path between clk_core and a divided clock, slack with the derates of the constraints
set pairs [dict create]
set from_ports 0
set scan_paths 0
foreach launch $domains {
    foreach capture $domains {
        if {$launch eq $capture} continue
        foreach {check side} {setup max hold min} {
            foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
                set start [get_property $path startpoint]
                set end [get_property $path endpoint]
                if {[get_property $start is_port] || [get_property $end is_port]} {
                    incr from_ports
                    continue
                }
                # shift paths into scan data and scan enable pins are no functional crossing
                if {[regexp {/(SCD|SCE)$} [get_full_name $end]]} {
                    incr scan_paths
                    continue
                }
                set key [list [get_full_name [get_cells -of_objects $start]] [get_full_name [get_cells -of_objects $end]]]
                set slack [get_property $path slack]
                if {![dict exists $pairs $key]} {
                    dict set pairs $key [dict create launch $launch capture $capture \
                        launch_pin [get_full_name $start] capture_pin [get_full_name $end] setup "" hold ""]
                }
                set old [dict get $pairs $key $check]
                if {$old eq "" || $slack < $old} { dict set pairs $key $check $slack }
            }
        }
    }
}
puts "crossings: [dict size $pairs] register pairs between clk_core and the divided clocks, $from_ports port paths and $scan_paths scan paths left out"

# skew from arrivals without the derate
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max
set arrival [dict create]
proc arrival_of {pin clock} {
    global arrival
    if {![dict exists $arrival $pin]} {
        set pin_object [get_pins $pin]
        set clock_pin ""
        # the startpoint is the clock pin; an endpoint is a data pin, so its register's clock pin is looked up
        if {[get_property $pin_object direction] eq "input" && ![get_property $pin_object is_register_clock]} {
            foreach candidate [get_pins -of_objects [get_cells -of_objects $pin_object]] {
                if {[get_property $candidate is_register_clock]} { set clock_pin $candidate }
            }
        } else {
            set clock_pin $pin_object
        }
        if {$clock_pin eq ""} { return "" }
        if {[get_property $clock_pin direction] eq "output"} {
            foreach candidate [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
                if {[get_property $candidate is_register_clock]} { set clock_pin $candidate }
            }
        }
        dict set arrival $pin [clock_arrivals $clock_pin]
    }
    set times [dict get $arrival $pin]
    if {![dict exists $times $clock]} { return "" }
    return [dict get $times $clock]
}

# groups by the units that hold the launch and capture registers
set groups [dict create]
dict for {key data} $pairs {
    lassign $key launch_inst capture_inst
    lassign [register_name $launch_inst] launch_unit launch_register
    lassign [register_name $capture_inst] capture_unit capture_register
    set group [list [dict get $data launch] $launch_unit [dict get $data capture] $capture_unit]
    set launch_time [arrival_of [dict get $data launch_pin] [dict get $data launch]]
    set capture_time [arrival_of [dict get $data capture_pin] [dict get $data capture]]
    if {$launch_time eq "" || $capture_time eq ""} {
        fail "no propagated clock arrival at $launch_inst or $capture_inst"
        continue
    }
    set skew [expr {$capture_time - $launch_time}]
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create count 0 launch {} capture {} skew_min $skew skew_max $skew worst_pair $key \
            setup "" hold "" launch_min $launch_time launch_max $launch_time capture_min $capture_time capture_max $capture_time]
    }
    dict with groups $group {
        incr count
        lappend launch $launch_register
        lappend capture $capture_register
        if {abs($skew) > max(abs($skew_min), abs($skew_max))} { set worst_pair $key }
        set skew_min [expr {min($skew_min, $skew)}]
        set skew_max [expr {max($skew_max, $skew)}]
        set launch_min [expr {min($launch_min, $launch_time)}]
        set launch_max [expr {max($launch_max, $launch_time)}]
        set capture_min [expr {min($capture_min, $capture_time)}]
        set capture_max [expr {max($capture_max, $capture_time)}]
        foreach check {setup hold} {
            set value [dict get $data $check]
            if {$value ne "" && ([set $check] eq "" || $value < [set $check])} { set $check $value }
        }
    }
}

# the crossings of the specification's table. Each must be found, but synthesis may merge the lanes' equal
# settings registers, so one lane's copy serves for all; the reset synchronizers may also be fed from the port.
set expected {
    {clk_core u_input clk_div2 u_canceller}
    {clk_div2 u_canceller clk_core u_part0/u_sample}
    {clk_div2 u_canceller clk_core u_part1/u_sample}
    {clk_div2 u_canceller clk_core u_part2/u_sample}
    {clk_div2 u_canceller clk_core u_part3/u_sample}
    {clk_core u_part0/u_pass clk_div4 u_peak.u_lane0}
    {clk_core u_part1/u_pass clk_div4 u_peak.u_lane1}
    {clk_core u_part2/u_pass clk_div4 u_peak.u_lane2}
    {clk_core u_part3/u_pass clk_div4 u_peak.u_lane3}
    {clk_core u_hub clk_div2 u_canceller}
    {clk_core u_hub clk_div4 u_peak.u_lane?}
    {clk_div2 u_canceller clk_core u_hub}
}
set optional {
    {clk_core u_rst_core clk_div2 u_rst_div2}
    {clk_core u_rst_core clk_div4 u_rst_div4}
}

proc listed {group patterns} {
    foreach pattern $patterns {
        set match 1
        foreach field $group want $pattern {
            if {![string match $want $field]} { set match 0 }
        }
        if {$match} { return 1 }
    }
    return 0
}

proc ns {value} {
    if {$value eq ""} { return "-" }
    return [format %.3f $value]
}

set table [open $out/crossings_$corner.tsv w]
puts $table [join {corner launch_clock launch_unit capture_clock capture_unit pairs launch_registers capture_registers \
    launch_arrival_ns capture_arrival_ns skew_min_ns skew_max_ns setup_slack_ns hold_slack_ns status} \t]
set summary [open $out/crossings_$corner.txt w]
set header [format "%-30s %-28s %5s %13s %13s %15s %7s %7s  %s" "launch" "capture" pairs "launch ns" "capture ns" "skew ns" setup hold status]
puts $summary "synchronous crossings at the $corner corner, mode func\n"
puts $summary $header
puts $header
set unlisted 0
foreach group [lsort [dict keys $groups]] {
    lassign $group launch_clock launch_unit capture_clock capture_unit
    set data [dict get $groups $group]
    set worst_skew [expr {max(abs([dict get $data skew_min]), abs([dict get $data skew_max]))}]
    set status ok
    if {$worst_skew > $skew_limit} { set status "skew over $skew_limit" }
    foreach check {setup hold} {
        set value [dict get $data $check]
        if {$value ne "" && $value < 0} { set status "$check slack negative" }
    }
    if {![listed $group [concat $expected $optional]]} {
        incr unlisted
        append status " (not in the specification's table)"
    }
    set launch_registers [lsort -unique [dict get $data launch]]
    set capture_registers [lsort -unique [dict get $data capture]]
    puts $table [join [list $corner $launch_clock $launch_unit $capture_clock $capture_unit [dict get $data count] \
        [join $launch_registers ,] [join $capture_registers ,] \
        "[ns [dict get $data launch_min]]..[ns [dict get $data launch_max]]" \
        "[ns [dict get $data capture_min]]..[ns [dict get $data capture_max]]" \
        [ns [dict get $data skew_min]] [ns [dict get $data skew_max]] \
        [ns [dict get $data setup]] [ns [dict get $data hold]] $status] \t]
    set line [format "%-30s %-28s %5d %6s..%-6s %6s..%-6s %7s..%-6s %7s %7s  %s" "$launch_unit ($launch_clock)" "$capture_unit ($capture_clock)" \
        [dict get $data count] [ns [dict get $data launch_min]] [ns [dict get $data launch_max]] \
        [ns [dict get $data capture_min]] [ns [dict get $data capture_max]] \
        [ns [dict get $data skew_min]] [ns [dict get $data skew_max]] \
        [ns [dict get $data setup]] [ns [dict get $data hold]] $status]
    puts $summary $line
    puts $line
    if {$worst_skew > $skew_limit} {
        lassign [dict get $data worst_pair] first second
        fail [format "crossing %s to %s: skew %.3f ns over %.1f ns (%s to %s)" $launch_unit $capture_unit $worst_skew $skew_limit $first $second]
    }
    foreach check {setup hold} {
        set value [dict get $data $check]
        if {$value ne "" && $value < 0} {
            fail [format "crossing %s to %s: %s slack %.3f ns" $launch_unit $capture_unit $check $value]
        }
    }
}
foreach pattern $expected {
    set found 0
    foreach group [dict keys $groups] {
        if {[listed $group [list $pattern]]} { set found 1 }
    }
    if {!$found} {
        lassign $pattern launch_clock launch_unit capture_clock capture_unit
        fail "no crossing found from $launch_unit ($launch_clock) to $capture_unit ($capture_clock)"
    }
}

# registers by name against the registers found on crossing paths. The specification finds every
# crossing register by the xing_ prefix or as a synchronizer stage.
# A synchronizer stage is any register of a reset_sync instance (u_rst_*) or a sync_2ff instance
# (u_sync_*), since synthesis names a sync_2ff's second stage after its output port.
proc query_of {unit register} {
    if {[string match xing_* $register]} { return prefix }
    set instance [lindex [split $unit ./] end]
    if {[string match u_rst_* $instance] || [string match u_sync_* $instance]} { return synchronizer }
    return ""
}

set on_paths {}
dict for {key data} $pairs { lappend on_paths {*}$key }
set on_paths [lsort -unique $on_paths]
set by_query [dict create prefix 0 synchronizer 0]
set unnamed {}
foreach name $on_paths {
    lassign [register_name $name] unit register
    set query [query_of $unit $register]
    if {$query eq ""} {
        dict lappend unnamed "$unit.$register" $name
        continue
    }
    dict incr by_query $query
}

set named {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match xing_* [lindex [register_name $name] 1]]} { lappend named $name }
}
set idle {}
set idle_count 0
foreach name $named {
    if {[lsearch -sorted -exact $on_paths $name] < 0} {
        lassign [register_name $name] unit register
        dict lappend idle "$unit.$register" $name
        incr idle_count
    }
}

set notes [list "registers on crossing paths: [llength $on_paths], found by the xing_ prefix [dict get $by_query prefix],\
as synchronizer stages [dict get $by_query synchronizer]"]
lappend notes "registers named xing_: [llength $named], of which [expr {[llength $named] - $idle_count}] are on crossing paths"
if {$unlisted} {
    lappend notes "$unlisted crossing groups are not in the specification's table"
}
lappend notes "skew is the capture register's propagated clock arrival minus the launch register's, without derate; limit $skew_limit ns"
foreach note $notes {
    puts "  $note"
    puts $summary "\n$note"
}

dict for {register cells} $unnamed {
    set message "crossing register $register ([llength $cells] [expr {[llength $cells] == 1 ? {flop} : {flops}}], e.g. [lindex $cells 0]) is found by none of the specification's queries"
    fail $message
    puts $summary "FAIL $message"
}
dict for {register cells} $idle {
    set message "register $register ([llength $cells] [expr {[llength $cells] == 1 ? {flop} : {flops}}], e.g. [lindex $cells 0]) is named xing_ but is on no crossing path"
    fail $message
    puts $summary "FAIL $message"
}

set problems [expr {$::failures - $failures_before}]
if {$problems} {
    puts $summary "\ncrossing report FAILED: $problems problems"
} else {
    puts $summary "\ncrossing report passed"
}
close $table
close $summary
puts "crossing report: $out/crossings_$corner.tsv, $out/crossings_$corner.txt"

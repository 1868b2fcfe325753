proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff_readback.tcl needs $name"
        exit 1
    }
    return $::env($name)
}

proc fail {message} {
    puts "FAIL $message"
    puts "READBACK FAILED"
    exit 1
}

set handoff [setting HANDOFF]
set mode [setting MODE]
set corner [setting CORNER]
set report_json [setting REPORT]
set kit_lib [setting PLATFORM_DIR]/lib
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corners $corner]} { fail "corner $corner is unknown" }
set corner_name [dict get $corners $corner]

# Only the hand-off folder's own views are read, and the kit's cells from the kit. A view that is missing,
# that a reader refuses, or that draws a warning ends the read-back.
set views [list $kit_lib/sg13g2_stdcell_$corner_name.lib $handoff/corr_part_$corner.lib $handoff/corr_top.v \
    $handoff/corr_top_$corner.spef $handoff/corr_top.$mode.sdc]
foreach view $views {
    if {![file isfile $view]} { fail "view $view is missing" }
}
lassign $views stdcell_lib part_lib netlist spef sdc

proc read_view {what args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { fail "$what: $message" }
    if {[regexp -line {^(Warning|Error).*$} $text line]} { fail "$what: $line" }
}

read_view "Liberty of the kit's cells" read_liberty $stdcell_lib
read_view "Liberty of corr_part" read_liberty $part_lib
read_view "netlist of corr_top" read_verilog $netlist
read_view "netlist of corr_top" link_design corr_top
if {[llength [get_cells -quiet u_part*]] != 4} { fail "corr_top links [llength [get_cells -quiet u_part*]] partitions, not four" }
read_view "parasitics of corr_top" read_spef $spef
read_view "constraints of mode $mode" read_sdc $sdc

# every driver with a load must be annotated; an unread input or a clock buffer left without sinks
# has no wire to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
    puts -nonewline $annotation
    fail "the annotation report of corr_top is not understood"
}
set unloaded 0
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[llength [get_pins -quiet $name]]} {
        set nets [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is not in the netlist"
    }
    set loads 0
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} { incr loads }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} { incr loads }
        }
    }
    if {$loads} { fail "driver $name has $loads loads and no parasitics" }
    incr unloaded
}
if {$partial} { fail "$partial drivers of corr_top are partly annotated" }
puts "parasitics: every loaded driver annotated, $unloaded drivers without loads"

# constraints complete
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set unchecked [sta::redirect_string_end]
puts -nonewline $unchecked
if {[string trim $unchecked] ne ""} { fail "check_setup is not clean with the hand-off constraints" }

# A forwarded clock's port is the source of its clock and takes no output delay of its own.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
foreach line [lrange [split [string trim $unconstrained] \n] 1 end] {
    set name [string trim $line]
    if {$name ni $sources} {
        puts -nonewline $unconstrained
        fail "endpoint $name is unconstrained with the hand-off constraints"
    }
    puts "unconstrained: $name, the source of a clock"
}

# the sign-off figures of the same mode and corner
set json [read [open $report_json]]
proc figure {key} {
    set pattern [format {"%s"\s*:\s*(?:\{\s*"value"\s*:\s*)?(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)} $key]
    if {![regexp $pattern $::json -> value]} {
        fail "$::report_json has no figure $key"
    }
    return $value
}
set period [figure period_clk_core_ns]
set allowed [expr {0.02 * $period}]

puts "read-back of the hand-off, mode $mode, corner $corner_name"
puts [format "%-6s %10s %10s %10s %10s  %s" check "read-back" "sign-off" difference allowed worst]
set failures 0
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { fail "no $check path is timed" }
    set slack [get_property $path slack]
    set signoff [figure ${check}_slack_${mode}_${corner_name}_ns]
    set difference [expr {$slack - $signoff}]
    set verdict [expr {abs($difference) <= $allowed ? "" : "  OUTSIDE"}]
    puts [format "%-6s %10.3f %10.3f %10.3f %10.3f  %s -> %s%s" $check $slack $signoff $difference $allowed \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $verdict]
    if {$verdict ne ""} { incr failures }
}
if {$failures} {
    puts "FAIL $failures figures differ from sign-off by more than 2% of the clk_core period"
    puts "READBACK FAILED"
    exit 1
}
puts "READBACK PASSED"

if {[info commands register_name] eq "" || [info commands fail] eq ""} {
    puts "FAIL reset_receivers.tcl runs inside flat_timing.tcl (FLAT_THEN), on the linked flat design"
    exit 1
}
if {$mode ne "func"} {
    puts "reset receivers: the reset synchronizers are bypassed in mode $mode, so it has no report"
    return
}

# A reset flag that is cleared asynchronously and read as data reaches exactly the registers listed
# here, so that no two registers whose next states depend on each other resolve one fall differently.
# The bridge reads the pclk flag through one copy, and both clock dividers read the core reset's
# registered copy.
# Reset pins are the flags' asynchronous users, and scan data and enable pins are read only in shift mode.
set flags {
    u_rst_core_pclk.stage2 {u_apb.core_ready_q}
    u_rst_core.stage2 {u_clkgen.hold_n}
}
set failures_before $::failures

foreach {source expected} $flags {
    set registers {}
    foreach cell [get_cells -quiet ${source}*] {
        if {[lrange [register_name [get_full_name $cell]] 0 1] eq [register_name $source]} { lappend registers $cell }
    }
    if {[llength $registers] != 1} {
        fail "reset receivers: [llength $registers] registers named $source, expected one"
        continue
    }

    set receivers [dict create]
    set scan_pins 0
    set reset_pins 0
    foreach path [find_timing_paths -from $registers -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        if {[regexp {/(SCD|SCE)$} $name]} {
            incr scan_pins
        } elseif {[regexp {/(RESET_B|SET_B)$} $name]} {
            incr reset_pins
        } elseif {[get_property $end is_port]} {
            dict set receivers "port $name" [get_property $path slack]
        } else {
            lassign [register_name [get_full_name [get_cells -of_objects $end]]] unit base
            dict set receivers $unit.$base [get_property $path slack]
        }
    }

    set names [lsort [dict keys $receivers]]
    puts "reset receivers: $source reaches [llength $names] data receivers ([join $names {, }]),\
        $reset_pins reset pins and $scan_pins scan pins timed from it"
    dict for {name slack} $receivers {
        puts [format "  %-40s setup slack %+.3f ns" $name $slack]
    }
    if {$names ne [lsort $expected]} {
        fail "reset receivers: $source must reach only [join $expected {, }] as data"
    }
}

if {$::failures == $failures_before} {
    puts "reset receivers: every asynchronously cleared flag read as data reaches only its listed registers"
}

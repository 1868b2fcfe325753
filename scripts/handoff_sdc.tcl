set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff_sdc.tcl needs $name"
        exit 1
    }
    return $::env($name)
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set level [setting LEVEL]
set mode [setting MODE]
set odb [setting ODB]
set spef [setting SPEF]
set sdc [file normalize [setting SDC]]
set out [file normalize [setting OUT]]
set write_sdc [expr {[info exists ::env(WRITE_SDC)] ? [file normalize $::env(WRITE_SDC)] : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach input [concat [list $odb $spef $sdc] [setting LIBS]] {
    if {![file exists $input]} { fail "$input is missing" }
}

# one corner, as in a sign-off session of this mode
foreach lib [setting LIBS] { read_liberty $lib }
read_db $odb
read_spef $spef
if {[current_design] ne $level} { fail "$odb holds [current_design], not $level" }

# record each constraint as issued
namespace eval handoff {
    variable records {}
    variable arrivals {}
    variable commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_timing_derate set_max_fanout set_max_transition
        set_max_capacitance set_case_analysis set_logic_zero set_logic_one set_driving_cell set_drive
        set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_disable_timing
    }
}

proc handoff::record {command words frame} {
    variable records
    if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::sdc} {
        fail "$command was issued outside $::sdc"
    }
    lappend records [list $command $words [dict get $frame line]]
}

foreach command $handoff::commands {
    if {[info commands ::$command] eq ""} { fail "$command is not a command of this timer" }
    rename ::$command ::handoff::real_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        ::handoff::record COMMAND $args [info frame -1]
        uplevel 1 [linsert $args 0 ::handoff::real_COMMAND]
    }]
}

# A command that the list above misses would drop out of the hand-off unseen, so every command of the SDC
# must be on it.
set known [concat $handoff::commands {set if else source lassign foreach}]
set continued 0
foreach line [split [read [open $sdc]] \n] {
    set text [string trim $line]
    if {!$continued && $text ne "" && ![string match "#*" $text] && ![string match "\}*" $text]} {
        set word [lindex [split $text " \t"] 0]
        if {$word ni $known} { fail "$sdc issues $word, which the hand-off does not carry" }
    }
    set continued [string match {*\\} $text]
}

# the register nearest each clock's mean arrival, which the port budgets count from. The SDC sources the
# helper again, which redefines at_mean_arrival, so the wrapper is put back after every source.
proc handoff::wrap_arrival {args} {
    if {[info procs ::at_mean_arrival] eq "" || [string match *handoff* [info body ::at_mean_arrival]]} return
    rename ::at_mean_arrival ::handoff::at_mean_arrival
    proc ::at_mean_arrival {clock} {
        set words [::handoff::at_mean_arrival $clock]
        if {[dict exists $words -reference_pin]} {
            set pin [dict get $words -reference_pin]
            set own [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            set time [lindex [dict get $own $clock] 1]
            lappend ::handoff::arrivals [list $clock [mean_clock_arrival $clock] [sta::time_sta_ui $time] [get_full_name $pin]]
        }
        return $words
    }
}
trace add execution source leave handoff::wrap_arrival

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
cd $project
source $sdc

# objects back to SDC text
proc object_type {word} {
    set types {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} { return "" }
        lappend types $type
    }
    set types [lsort -unique $types]
    if {[llength $types] != 1} { return "" }
    return $types
}

proc same_set {a b} {
    return [expr {[lsort [lmap item $a { get_full_name $item }]] eq [lsort [lmap item $b { get_full_name $item }]]}]
}

proc port_query {ports} {
    if {[same_set $ports [all_inputs]]} { return {[all_inputs]} }
    if {[same_set $ports [all_outputs]]} { return {[all_outputs]} }
    set names {}
    set buses [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
            dict lappend buses $base $name
        } else {
            lappend names $name
        }
    }
    dict for {base bits} $buses {
        if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
            lappend names "$base\[*\]"
        } else {
            lappend names {*}$bits
        }
    }
    return "\[get_ports {[join $names]}\]"
}

proc sdc_word {word} {
    if {$word eq [current_design]} { return {[current_design]} }
    set type [object_type $word]
    if {$word eq "" || $type eq ""} {
        if {[regexp {^-?[0-9]+\.[0-9]{5,}$} $word]} { return [format %.4f $word] }
        if {[string is list $word] && [llength $word] == 1 && $word eq [lindex $word 0]} { return $word }
        return "{$word}"
    }
    set names [lmap item $word { get_full_name $item }]
    switch $type {
        Port { return [port_query $word] }
        Pin { return "\[get_pins {[join $names]}\]" }
        Instance { return "\[get_cells {[join [lsort -dictionary $names]]}\]" }
        Clock { return "\[get_clocks {[join $names]}\]" }
        Net { return "\[get_nets {[join $names]}\]" }
        Cell { return {[current_design]} }
        LibertyCell { return "\[get_lib_cells {[join $names]}\]" }
    }
    fail "no SDC query for objects of type $type"
}

# The comment block above a command labels it. The walk passes over plain Tcl lines and blank lines, and
# over other constraints of the same paragraph, but a constraint beyond a blank line ends the search.
set source_lines [split [read [open $sdc]] \n]
proc comment_above {line} {
    set crossed 0
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::source_lines $index]]
        if {[string match "#*" $text]} break
        if {$text eq ""} {
            set crossed 1
        } elseif {$crossed && [lindex [split $text " \t"] 0] in $::handoff::commands} {
            return {}
        }
    }
    set found {}
    for {} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::source_lines $index]]
        if {![string match "#*" $text]} break
        set found [linsert $found 0 $text]
    }
    return $found
}

proc paragraph {line} {
    for {set index [expr {$line - 1}]} {$index > 0} {incr index -1} {
        if {[string trim [lindex $::source_lines [expr {$index - 1}]]] eq ""} break
    }
    return $index
}

# exceptions that need a reason
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_clock_groups
    set_disable_timing set_logic_zero set_logic_one}

set relative [string map [list $project/ ""] $sdc]
set handle [open $out w]
puts $handle "# generated by scripts/handoff_sdc.tcl from $relative, mode $mode, on the routed $level at the"
puts $handle "# $corner corner with the clock tree propagated. Every figure is resolved for this layout at that corner,"
puts $handle "# so regenerate the file with make handoff instead of editing it."

# latency behind the port budgets
if {[llength $handoff::arrivals]} {
    puts $handle ""
    puts $handle "# Port delays count from the register nearest each clock's mean arrival at the $corner corner:"
    foreach arrival $handoff::arrivals {
        lassign $arrival clock mean time pin
        puts $handle [format "# %s mean %.3f ns, %s at %.3f ns" $clock $mean $pin $time]
    }
}

set last_comment {}
set last_paragraph 0
foreach record $handoff::records {
    lassign $record command words line
    set comment [comment_above $line]
    if {$command in $exceptions && ![llength $comment]} { fail "$command at line $line of $sdc has no written reason" }
    if {[paragraph $line] != $last_paragraph || $comment ne $last_comment} {
        puts $handle ""
        if {[llength $comment] && $comment ne $last_comment} { puts $handle [join $comment \n] }
        set last_comment $comment
        set last_paragraph [paragraph $line]
    }
    puts $handle [join [concat $command [lmap word $words { sdc_word $word }]]]
}
close $handle
puts "wrote $out: [llength $handoff::records] commands from $relative"

if {$write_sdc ne ""} {
    write_sdc -no_timestamp $write_sdc
    puts "wrote $write_sdc with write_sdc, for comparison"
}

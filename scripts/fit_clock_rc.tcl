# Fit of the clock wire values for the top's placement estimates (flow/corr_top/clock_rc.tcl).
#
# Reads a routed top with the extraction that sign-off writes at the slow corner (maximum RC), notes
# the arrival of every register and partition clock pin without derate, then estimates the same
# layout's parasitics from placement with the clock wires at each pair of scale factors of the
# platform's Metal4 and Metal5 mean, and prints the error of the estimated arrivals against the
# extraction (estimate minus extraction). Inputs by environment: ODB, SDC, SPEF, LIBS (the slow
# Liberty files, the partition's included), LAYER_PARASITICS (flow/common/parasitics.tcl).
foreach name {ODB SDC SPEF LIBS LAYER_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL fit_clock_rc.tcl needs $name"
        exit 1
    }
}
foreach file [concat $::env(ODB) $::env(SDC) $::env(SPEF) $::env(LIBS)] {
    if {![file exists $file]} {
        puts "FAIL fit_clock_rc.tcl: $file is missing"
        exit 1
    }
}
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_PARASITICS)
unset_timing_derate
read_spef $::env(SPEF)
report_worst_slack -max
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend names "[$inst getName]/clk_core"
        continue
    }
    if {![$master isSequential]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    lappend names "[string map {\\ {}} [$inst getName]]/CLK"
}
set ::pins [get_pins $names]
if {[llength $::pins] == 0} {
    puts "FAIL fit_clock_rc.tcl: no clock pins found"
    exit 1
}
foreach pin $::pins { set ::reference([get_full_name $pin]) [get_property $pin arrival_max_rise] }

proc ::score {tag} {
    set count 0
    set sum 0.0
    set squares 0.0
    set low 1e9
    set high -1e9
    foreach pin $::pins {
        set arrival [get_property $pin arrival_max_rise]
        set reference $::reference([get_full_name $pin])
        if {$arrival eq "" || $reference eq ""} {
            puts "FAIL fit_clock_rc.tcl: [get_full_name $pin] has no arrival"
            exit 1
        }
        set error [expr {$arrival - $reference}]
        incr count
        set sum [expr {$sum + $error}]
        set squares [expr {$squares + $error * $error}]
        set low [expr {min($low, $error)}]
        set high [expr {max($high, $error)}]
    }
    puts [format "%-22s pins %d mean %+.3f rms %.3f min %+.3f max %+.3f" $tag $count [expr {$sum / $count}] \
        [expr {sqrt($squares / $count)}] $low $high]
}

# the platform's values for Metal4 and Metal5, whose mean set_wire_rc -clock -layers takes, read from
# the platform's own file
if {![info exists ::env(PLATFORM_DIR)] || ![file exists $::env(PLATFORM_DIR)/setRC.tcl]} {
    puts "FAIL fit_clock_rc.tcl: the platform's setRC.tcl is missing"
    exit 1
}
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $handle]
close $handle
foreach layer {Metal4 Metal5} {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> r($layer) c($layer)]} {
        puts "FAIL fit_clock_rc.tcl: no values for $layer in setRC.tcl"
        exit 1
    }
}
set resistance [expr {($r(Metal4) + $r(Metal5)) / 2.0}]
set capacitance [expr {($c(Metal4) + $c(Metal5)) / 2.0}]
puts [format "platform mean: resistance %.4e, capacitance %.4e" $resistance $capacitance]

set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement
::score "platform"
set scales {1.0 1.0  1.0 1.6  1.0 2.0  1.5 1.6  1.5 1.9  1.5 2.0  1.5 2.1  2.0 1.8  2.0 2.0  3.0 1.6}
if {[info exists ::env(SCALES)] && $::env(SCALES) ne ""} { set scales $::env(SCALES) }
foreach {rs cs} $scales {
    set_wire_rc -clock -resistance [expr {$resistance * $rs}] -capacitance [expr {$capacitance * $cs}]
    estimate_parasitics -placement
    ::score [format "r x%.1f c x%.1f" $rs $cs]
}

# The flow's synthesis, with ABC mapping by its own script for Liberty libraries in place of the
# flow's area script, whose 'map -B 0.9' left the top 4,300 placed cells and 20,000 um2 larger (run
# top-11). The flow has no setting for the script, so its arguments lose -script once the preamble
# has built them.
rename source flow_source

proc source {path} {
    uplevel #0 [list flow_source $path]
    if {[file tail $path] eq "synth_preamble.tcl"} {
        set position [lsearch -exact $::abc_args -script]
        if {$position < 0} {
            error "synth.tcl: the flow's ABC arguments carry no -script"
        }
        set ::abc_args [lreplace $::abc_args $position [expr {$position + 1}]]
        puts "ABC arguments: $::abc_args"
    }
}

source $::env(SCRIPTS_DIR)/synth.tcl

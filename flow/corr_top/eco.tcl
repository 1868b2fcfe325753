source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(COMMON_DIR)/helpers.tcl

# routed top and its extracted parasitics
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(ECO_PARASITICS) eq "max_rc"} {
    # The closing round runs with the slow corner alone, so that no divided clock takes a mixed
    # latency, and reads the layout as sign-off does at that corner: the extraction rules' values
    # with every capacitance 12% up (sign-off's maximum RC), extracted in a session of its own
    # (scripts/extract_max_rc.tcl). The flow's nominal extraction read the canceller's path 0.70 ns
    # shorter than sign-off (run top-08).
    if {[llength $::env(CORNERS)] != 1} {
        utl::error FLW 966 "ECO: the closing round needs one corner, CORNERS is $::env(CORNERS)"
    }
    read_spef $source/6_final_max_rc.spef
} else {
    read_spef $source/6_final.spef
}

# Pins over the antenna rule in the routed source get a diode beside them in this round, so that the
# detailed router routes those nets with the rest. Repairing them only after the round's detailed
# route took a second and a third route, and the third stalled on one tile for over 50 minutes (run
# clean-07). The check reads the source's detailed wires, before any net changes.
set antenna_report $::env(REPORTS_DIR)/eco_source_antennas.log
check_antennas -report_file $antenna_report

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

puts "before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repairs on the routed placement; only new and resized cells move
remove_fillers
global_route -start_incremental
# test_mode is held low for timing, and the resizer then leaves the nets behind it alone, though their
# slew and capacitance count in every mode. It is released for the electrical repair only. The margins
# cover sign-off's max RC, 12% above the flow's extraction.
# The first round's repairs read placement estimates for all nets; the closing rounds read the previous
# round's extraction at maximum RC, where the estimates missed routed detours (run top-08: the
# canceller's path read 1.15 ns longer after routing).
unset_case_analysis [get_ports test_mode]
if {$::env(ECO_PARASITICS) eq "placement"} {
    # clock wires as the tree was balanced on them (clock_rc.tcl), so that hold repair sees the
    # routed tree's skews rather than the platform values' pattern
    source $::env(LEVEL_DIR)/clock_rc.tcl
    estimate_parasitics -placement
    repair_design -slew_margin 30 -cap_margin 30
} else {
    # The closing round reads sign-off's maximum RC, where repair_design's new nets would have no
    # parasitics; it sizes drivers up instead, at the Liberty limits themselves (closing.tcl).
    source $::env(LEVEL_DIR)/closing.tcl
    ::fix_electrical
}
set_case_analysis 0 [get_ports test_mode]

# Setup is repaired here, since the flow leaves out its repairs after global routing. The canceller's
# residual path, a 16x12 complex product in one clk_div2 cycle, read 1.15 ns longer after global
# routing than on placement estimates, and sign-off's maximum RC adds 0.7 ns to the flow's nominal
# extraction on it (run top-08), hence the margins.
if {$::env(ECO_PARASITICS) eq "max_rc"} {
    # Sizing and pin swaps only: a buffer's or clone's new net would have no parasitics here, and
    # buffering stopped the second closing round on a net whose global route it could not rebuild
    # (RSZ-0074). The first closing round had made no other move (run top-09).
    # No pin swaps either: the round's view, on the previous extraction, credits a swap with time
    # that the routed layout does not give. In run clean-10 each closing round swapped the inputs of
    # gates on the path from u_hub.reg_addr[5] to u_input.early, one way and then back, with one
    # resize, and read the path at +0.49 ns, while each routed result read it at -0.22 to -0.26 ns.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
} else {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
}
# The closing round, with the slow corner alone, leaves hold as the first round repaired it; its
# changes speed up long paths, and sign-off judges hold on the result.
if {$::env(ECO_HOLD_MARGIN) ne "none"} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
# Area recovery, in one closing round, ahead of the moves that add cells: every net still has the
# extraction's parasitics here (closing.tcl). ECO_RECOVER_AREA is the setup slack in ns that a
# downsized cell's paths keep, or none; ECO_RECOVER_GOAL bounds the area it takes, in um2.
if {![info exists ::env(ECO_RECOVER_AREA)]} {
    utl::error FLW 987 "ECO: ECO_RECOVER_AREA must be a slack in ns or none"
}
if {$::env(ECO_RECOVER_AREA) ne "none"} {
    if {$::env(ECO_PARASITICS) ne "max_rc" || ![string is double -strict $::env(ECO_RECOVER_AREA)]} {
        utl::error FLW 988 "ECO: area recovery needs a closing round and a slack in ns, not $::env(ECO_RECOVER_AREA)"
    }
    if {![info exists ::env(ECO_RECOVER_GOAL)] || ![string is double -strict $::env(ECO_RECOVER_GOAL)]} {
        utl::error FLW 972 "ECO: area recovery needs ECO_RECOVER_GOAL, the area in um2 to recover at most (0: no bound)"
    }
    ::recover_area $::env(ECO_RECOVER_AREA) $::env(ECO_RECOVER_GOAL)
}
if {$::env(ECO_PARASITICS) eq "max_rc"} {
    ::split_long_wires sg13g2_buf_16 600.0 50 $::env(ECO_SETUP_MARGIN)
    ::trim_partition_pins 0.12 [expr {[info exists ::env(ECO_FINE_TRIM)] && $::env(ECO_FINE_TRIM) eq "1"}]
    if {[info exists ::env(ECO_ISOLATE)] && $::env(ECO_ISOLATE) eq "1"} {
        ::isolate_weak_drivers $::env(ECO_SETUP_MARGIN)
    }
}
puts "after the repairs"
report_worst_slack -max -digits 3

# In shift mode presetn is a tester input timed against pclk, and its shortest path, into the reset
# pins of the pclk reset synchronizer, missed removal by 0.047 ns at the fast corner in run top-04.
# The flow's functional view has no hold check from presetn, where it is an asynchronous reset, so
# the synchronizer's reset pins get a delay cell of their own, once.
set rst_pins {}
set rst_net ""
foreach inst [$block getInsts] {
    if {![string match {u_rst_pclk.stage[12]*} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 963 "ECO: [$inst getName] has no connected RESET_B"
    }
    lappend rst_pins "[$inst getName]/RESET_B"
    set rst_net [[$pin getNet] getName]
}
if {[llength $rst_pins] != 2} {
    utl::error FLW 964 "ECO: found [llength $rst_pins] reset pins of u_rst_pclk, not 2"
}
set rst_driver [[[$block findNet $rst_net] getFirstOutput] getInst]
if {![string match presetn_removal_delay* [$rst_driver getName]]} {
    lassign [[lindex [lmap name $rst_pins {$block findInst [lindex [split $name /] 0]}] 0] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets $rst_net] -load_pins [get_pins $rst_pins] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name presetn_removal_delay -net_name presetn_removal
    utl::info FLW 965 "ECO: delay cell ahead of [join $rst_pins {, }]"
}

# diodes for the repairs' new and moved gates on the partitions' nets
source $::env(LEVEL_DIR)/antennas.tcl
utl::info FLW 962 "ECO: [::partition_diodes antenna_eco] antenna diodes beside the partitions' pins and loads"

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set violated {}
set handle [open $antenna_report]
set pin ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match "*(VIOLATED)*" $line] && $pin ne ""} { dict set violated $pin 1 }
}
close $handle
set added 0
set gone 0
foreach name [dict keys $violated] {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$cut + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        incr gone
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    while {[$block findInst "antenna_eco_[incr diodes]"] ne "NULL"} {}
    set cell [odb::dbInst_create $block $diode "antenna_eco_$diodes"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$iterm getNet]
    incr added
}
global_connect
utl::info FLW 967 "ECO: $added antenna diodes beside pins over the rule in the source, $gone such pins removed by the repairs"

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        continue
    }
    lappend changed $inst
}
::move_off_partitions
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
utl::info FLW 960 "ECO: [llength $changed] new or resized cells"

# the router keeps every wire it is given, so nets whose pins changed lose theirs
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 961 "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

# The incremental global route gives the changed nets guides that count the kept wires only as lost
# capacity and the kept guides none of the new demand. After the first round's 692 changes in run
# clean-08 the column's guides then held more than its tracks: the detailed route, of the changed nets
# alone or of every net, kept 59 to 65 violations around the column's VSS via stacks after ten
# iterations and stalled in its guides-tiles iteration. A new global route of every net from the
# same database, after its wires were removed, gave a detailed route that ended clean in nine
# iterations. With ECO_GLOBAL_ROUTE full the round does that, with the flow's global route settings.
if {![info exists ::env(ECO_GLOBAL_ROUTE)] || $::env(ECO_GLOBAL_ROUTE) ni {full incremental}} {
    utl::error FLW 969 "ECO: ECO_GLOBAL_ROUTE must be full or incremental"
}
if {$::env(ECO_GLOBAL_ROUTE) eq "full"} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    utl::info FLW 970 "ECO: wires of $destroyed signal nets removed, every net routed again from a new global route"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

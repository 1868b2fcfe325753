source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(COMMON_DIR)/helpers.tcl

# routed partition and its extracted parasitics
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $source/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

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

# Sign-off extracts maximum RC at 1.12 times the nominal capacitance that the flow reads, and the
# SRAM input diodes below add their load after the repair, so slew gets a 25% margin: at 10% the code
# SRAM's A_ADDR[1] was left 0.023 ns over its limit at sign-off, and at 20% with the diodes its
# A_DIN[7] 0.3 ps.
repair_design -slew_margin 25 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# A diode beside every driven SRAM input, just outside the SRAM's halo on the channel side. The
# kit's deck counts the driver's diffusion only where a lower metal joins it, and the stricter deck
# of the closing notes marked the gate behind ACC_B0Q's A_ADDR pins at a cumulative ratio of 234 at
# Metal4 in run part-08, which the router's own check passed. A second design repair after them
# buffered SRAM address nets badly (up to 1.39 ns of slew at sign-off), so there is none.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        lassign [$iterm getAvgXY] found x y
        set box [$sram getBBox]
        set offset [::dbu 21.0]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset}]
        set inst [odb::dbInst_create $block $diode "antenna_sram_[incr diodes]"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
    }
}
utl::info FLW 962 "ECO: $diodes diodes beside SRAM inputs"



set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        continue
    }
    lappend changed $inst
}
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

# The partition's abstract carries gate areas on its inputs but no metal, and a driver's diffusion
# joins an output pin only through the partition's own wires, which may climb above the pin's layer.
# check_antennas therefore misses faults on nets across the partition edge that the GDS shows. Every
# partition input and every gate that a partition output drives gets an sg13g2_antennanp beside it,
# and each repair that splits such a net needs new ones, so the procedure only adds what is missing.
source $::env(COMMON_DIR)/helpers.tcl

# a diode counts as beside a pin within this distance of it
set ::diode_reach [::dbu 15.0]
set ::antenna_diode [[ord::get_db] findMaster sg13g2_antennanp]

proc ::diode_beside {net x y} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne $::antenna_diode} continue
        lassign [$inst getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $::diode_reach} { return 1 }
    }
    return 0
}

proc ::add_diode {net x y prefix} {
    set block [ord::get_db_block]
    while {[$block findInst "${prefix}_[incr ::antenna_count]"] ne "NULL"} {}
    set inst [odb::dbInst_create $block $::antenna_diode "${prefix}_$::antenna_count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc ::partition_diodes {prefix} {
    set block [ord::get_db_block]
    set ::antenna_count 0
    set added 0
    foreach part [$block getInsts] {
        if {![[$part getMaster] isBlock]} continue
        foreach iterm [$part getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                # outside the partition's west edge, where its pins are
                lassign [$iterm getAvgXY] found x y
                set x [expr {[[$part getBBox] xMin] - [::dbu 3.0]}]
                if {![::diode_beside $net $x $y]} {
                    ::add_diode $net $x $y $prefix
                    incr added
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock] || [$inst getMaster] eq $::antenna_diode} continue
                    lassign [$inst getLocation] x y
                    if {![::diode_beside $net $x $y]} {
                        ::add_diode $net $x $y $prefix
                        incr added
                    }
                }
            }
        }
    }
    return $added
}

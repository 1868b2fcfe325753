# The partition's abstract carries gate areas on its inputs but no metal, and a driver's diffusion
# joins an output pin only through the partition's own wires, which may climb above the pin's layer.
# check_antennas therefore misses faults on nets across the partition edge that the GDS shows. Every
# partition input and every gate that a partition output drives gets an sg13g2_antennanp beside it,
# and each repair that splits such a net needs new ones, so the procedure only adds what is missing.
# Each diode carries the pins it serves in the property antenna_for, so that a later call counts it
# wherever legalization moved it, and adds one only for a pin that has none or whose net changed.
source $::env(COMMON_DIR)/helpers.tcl

# a diode counts as beside a pin within this distance of it
set ::diode_reach [::dbu 15.0]
set ::antenna_diode [[ord::get_db] findMaster sg13g2_antennanp]

# the diode nearest to (x, y) on the net within the reach, or NULL
proc ::diode_beside {net x y} {
    set best "NULL"
    set best_distance ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne $::antenna_diode} continue
        lassign [$inst getLocation] diode_x diode_y
        set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
        if {$distance <= $::diode_reach && ($best_distance eq "" || $distance < $best_distance)} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc ::add_diode {net x y prefix} {
    set block [ord::get_db_block]
    while {[$block findInst "${prefix}_[incr ::antenna_count]"] ne "NULL"} {}
    set inst [odb::dbInst_create $block $::antenna_diode "${prefix}_$::antenna_count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    return $inst
}

# the pins that a diode serves, and the diode that serves each pin
proc ::diode_pins {diode} {
    set prop [odb::dbStringProperty_find $diode antenna_for]
    return [expr {$prop eq "NULL" ? {} : [$prop getValue]}]
}

proc ::set_diode_pins {diode pins} {
    set prop [odb::dbStringProperty_find $diode antenna_for]
    if {$prop ne "NULL"} { odb::dbProperty_destroy $prop }
    if {[llength $pins]} { odb::dbStringProperty_create $diode antenna_for $pins }
}

proc ::served_pins {} {
    set served [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] ne $::antenna_diode} continue
        foreach pin [::diode_pins $inst] { dict set served $pin $inst }
    }
    return $served
}

# gives the pin a diode on its net: the one that already serves it, else one within the reach, else a
# new one at (x, y). Returns 1 when a diode was added.
proc ::serve_pin {pin net x y prefix} {
    upvar 1 served served
    if {[dict exists $served $pin]} {
        set diode [dict get $served $pin]
        if {[[$diode findITerm A] getNet] eq $net} { return 0 }
        # a repair moved the pin onto a new net; the diode stays on the old one
        ::set_diode_pins $diode [lsearch -all -inline -exact -not [::diode_pins $diode] $pin]
        dict unset served $pin
    }
    set diode [::diode_beside $net $x $y]
    set added [expr {$diode eq "NULL"}]
    if {$added} { set diode [::add_diode $net $x $y $prefix] }
    ::set_diode_pins $diode [concat [::diode_pins $diode] [list $pin]]
    dict set served $pin $diode
    return $added
}

proc ::partition_diodes {prefix} {
    set block [ord::get_db_block]
    set ::antenna_count 0
    set served [::served_pins]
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
                incr added [::serve_pin "[$part getName]/[[$iterm getMTerm] getName]" $net $x $y $prefix]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock] || [$inst getMaster] eq $::antenna_diode} continue
                    lassign [$inst getLocation] x y
                    incr added [::serve_pin "[$inst getName]/[[$load getMTerm] getName]" $net $x $y $prefix]
                }
            }
        }
    }
    return $added
}

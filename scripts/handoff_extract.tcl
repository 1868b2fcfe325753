proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff_extract.tcl needs $name"
        exit 1
    }
    return $::env($name)
}

set odb [setting ODB]
set out [setting OUT]
set rules [setting RCX_RULES]
foreach input [list $odb $rules] {
    if {![file exists $input]} {
        puts "FAIL $input is missing"
        exit 1
    }
}
read_db $odb

# The netlist keeps every cell with a signal pin, antenna diodes included, so that it matches the
# parasitics. The flow's own netlist leaves the diodes out. Fill, decap and tap cells are dropped.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out.v
puts "wrote $out.v without [llength $physical] cell types that have no signal pin"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# The platform's rules are nominal only, so the maximum and minimum RC corners scale every extracted
# capacitance by 1.12 and 0.88, as sign-off does. adjust_rc scales the extracted values, not the last
# adjusted ones, so each factor is given against nominal.
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef ${out}_$corner.spef
    puts "wrote ${out}_$corner.spef, capacitance x $factor"
}

# Extraction of a routed database at sign-off's maximum RC (the extraction rules' values with every
# capacitance 12% up), for the top ECO's closing round. It runs in a session of its own because the
# extractor leaves the database's wires in a form that the detailed router then refuses (DRT-1010,
# non-orthogonal wires) when both run in one session.
foreach name {ODB OUT RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL extract_max_rc.tcl needs $name"
        exit 1
    }
}
if {![file exists $::env(ODB)] || ![file exists $::env(RCX_RULES)]} {
    puts "FAIL extract_max_rc.tcl: $::env(ODB) or $::env(RCX_RULES) is missing"
    exit 1
}
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(OUT)
puts "wrote $::env(OUT), capacitance x 1.12"

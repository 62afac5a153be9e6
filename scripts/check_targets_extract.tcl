# Parasitics for check_targets.py

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Count routed signal nets
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        incr routed
    }
}
puts "ROUTED $routed"

# Extract only a routed layout, and leave the placement estimate to the clock sessions otherwise
if {$routed} {
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(CHECK_SPEF)
    puts "SPEF $::env(CHECK_SPEF)"
}
puts "END"

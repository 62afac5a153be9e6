# Vt swaps onto the routed database

read_db $::env(OUT_DIR)/routed.odb
set block [ord::get_db_block]

# Swap each listed cell, whose outline and pins stay as they are
set count 0
set swaps [open $::env(OUT_DIR)/eco_swaps.txt]
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "eco_apply: $count cells swapped"

# The partition's SRAM strap vias get M4 pads that rule M4.W.3 allows (sram_vias.tcl)
if {$::env(LEVEL) eq "kamenz_port"} {
    source $::env(FLOW_DIR)/kamenz_port/sram_vias.tcl
    reform_sram_vias $block
}

write_db $::env(OUT_DIR)/routed_eco.odb

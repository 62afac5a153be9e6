# Partition power grid

set input_db $::env(OUT_DIR)/scan.odb
source $::env(FLOW_DIR)/setup.tcl

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top's M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap each SRAM's M4 supply bars at 1.08 um on M5, clear of the pin edge, since each SRAM
# draws 2 mW through them
foreach {orient offset} {R0 0.7 MY 0.4} {
    define_pdn_grid -name sram_$orient -voltage_domains CORE -macro -cells fakeregfile_128x64 \
        -orient $orient -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid sram_$orient -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 \
        -offset $offset -number_of_straps 7
    add_pdn_connect -grid sram_$orient -layers {M4 M5}
    add_pdn_connect -grid sram_$orient -layers {M5 M6}
}

pdngen

write_db $::env(OUT_DIR)/pdn.odb

# Top-level power grid

set input_db $::env(OUT_DIR)/scan.odb
source $::env(FLOW_DIR)/setup.tcl

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps for the top's own cells, M7 over the partitions, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Keep the M7 pitch at 10.8 um, which divides the offsets between partition origins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen does, which the rule deck needs
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Strap the partitions on M7 at twice the core's density, in the core straps' phase, and reach their
# M6 pins from there, since each partition's own drop is judged at these crossings
define_pdn_grid -name partition -voltage_domains CORE -macro -cells kamenz_port \
    -orient {R0} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 0.152
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# Reach the banks' M4 supply bars from the M5 straps
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_256x256 \
    -orient {R180 MX} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

write_db $::env(OUT_DIR)/pdn.odb

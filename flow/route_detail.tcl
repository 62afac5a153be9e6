# Detailed routing

set input_db $::env(OUT_DIR)/grt.odb
source $::env(FLOW_DIR)/corners.tcl

if {![grt::have_routes]} {
    error "route_detail: the database holds no global routes"
}

# Route on the global guides, within the layers that corners.tcl sets
set drc_file $reports/route_drc.rpt
detailed_route \
    -output_drc $drc_file \
    -drc_report_iter_step 10 \
    -verbose 1

# Count the router's own violations and stop on any
set violations [drt::detailed_route_num_drvs]
puts "route_detail: $violations violations left by the router"

# ASAP7's technology LEF has no antenna rules, so this finds nothing and no diodes are inserted.
check_antennas -report_file $reports/route_antennas.txt

if {$violations > 0} {
    write_db $out_dir/routed_violations.odb
    error "route_detail: $violations violations, markers in $drc_file"
}

write_db $out_dir/routed.odb

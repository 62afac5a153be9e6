# Detailed routing of the top-level ECO
#
# The router takes the layout's wires as they stand and routes the nets that eco_repair.tcl took them
# off. In OpenROAD it still works on every tile in its first iteration: on S42's ECO (S44, 8 threads)
# that iteration took 20 minutes and the whole route 49 minutes, at up to 27 GB.

set input_db $::env(OUT_DIR)/eco_grt.odb
source $::env(FLOW_DIR)/corners.tcl

if {![grt::have_routes]} {
    error "eco_route: the database holds no global routes"
}

set drc_file $reports/eco_drc.rpt
detailed_route \
    -output_drc $drc_file \
    -droute_end_iter 12 \
    -drc_report_iter_step 10 \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco_route: $violations violations left by the router, markers in $drc_file"
write_db $out_dir/routed_eco.odb

# The ECO is the last route: fail on any violation, unless asked to go on so that sign-off can judge them
if {$violations > 0} {
    if {[info exists ::env(ECO_ROUTE_VIOLATIONS_ALLOWED)] && $::env(ECO_ROUTE_VIOLATIONS_ALLOWED) eq "1"} {
        puts "eco_route: going on with $violations violations"
    } else {
        error "eco_route: $violations violations, markers in $drc_file"
    }
}

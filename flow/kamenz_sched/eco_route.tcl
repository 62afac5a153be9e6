# Detailed routing of the top-level timing ECO
#
# The router takes the layout's wires as they stand and routes the nets that eco.tcl took them off.
# In OpenROAD it still works on every tile in its first iterations, so this takes about as long as the
# first detailed route and needs about as much memory (27 GB at the top).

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

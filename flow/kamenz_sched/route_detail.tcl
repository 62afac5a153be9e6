# Top-level detailed routing

set input_db $::env(OUT_DIR)/grt.odb
source $::env(FLOW_DIR)/corners.tcl

if {![grt::have_routes]} {
    error "route_detail: the database holds no global routes"
}

# Route on the global guides, within the layers that corners.tcl sets
# The global route hands on some overflow, so the router's search is bounded at 12 iterations.
set drc_file $reports/route_drc.rpt
detailed_route \
    -output_drc $drc_file \
    -droute_end_iter 12 \
    -drc_report_iter_step 10 \
    -verbose 1

# Count the router's own violations
set violations [drt::detailed_route_num_drvs]
puts "route_detail: $violations violations left by the router"
check_antennas -report_file $reports/route_antennas.txt

# Keep a database with violations, so that the later stages and sign-off can judge the layout
# The stage still fails unless ROUTE_DETAIL_VIOLATIONS_ALLOWED is set, and sign-off's DRC then lists
# every violation that is left.
write_db $out_dir/routed.odb
if {$violations > 0} {
    if {[info exists ::env(ROUTE_DETAIL_VIOLATIONS_ALLOWED)] && $::env(ROUTE_DETAIL_VIOLATIONS_ALLOWED) eq "1"} {
        puts "route_detail: going on with $violations violations, markers in $drc_file"
    } else {
        error "route_detail: $violations violations, markers in $drc_file"
    }
}

# Detailed routing of the top-level ECO
#
# The router takes the layout's wires as they stand and routes the nets that eco_repair.tcl took them
# off. In OpenROAD it still works on every tile in its first iteration: on S42's ECO (S44, 8 threads)
# that iteration took 20 minutes and the whole route 49 minutes, at up to 27 GB.

# Pass 1 repairs the detailed route (routed.odb). With ECO_PASSES=2, it writes routed_eco1.odb, and pass
# 2 (ECO_PASS=2) repairs what the route of pass 1 left, under the prefix eco2 for its files; the last pass
# writes routed_eco.odb, which the finishing stage reads
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
set eco_tag [expr {$eco_pass == 1 ? "eco" : "eco$eco_pass"}]
set eco_input [expr {$eco_pass == 1 ? "routed.odb" : "routed_eco[expr {$eco_pass - 1}].odb"}]
set eco_output [expr {$eco_pass == $eco_passes ? "routed_eco.odb" : "routed_eco$eco_pass.odb"}]
set input_db $::env(OUT_DIR)/${eco_tag}_grt.odb
source $::env(FLOW_DIR)/corners.tcl

if {![grt::have_routes]} {
    error "eco_route: the database holds no global routes"
}

set drc_file $reports/${eco_tag}_drc.rpt
detailed_route \
    -output_drc $drc_file \
    -droute_end_iter 12 \
    -drc_report_iter_step 10 \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco_route: $violations violations left by the router, markers in $drc_file"

# Remove the routing keep-outs that eco_repair.tcl put at the earlier route's markers
set block [ord::get_db_block]
set keepout_file $reports/${eco_tag}_keepouts.tsv
set keepouts [open $keepout_file]
set wanted {}
while {[gets $keepouts line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    dict set wanted [join [split $line "\t"] " "] 1
}
close $keepouts
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[dict exists $wanted $key]} {
        odb::dbObstruction_destroy $obstruction
        dict unset wanted $key
        incr removed
    }
}
if {[dict size $wanted]} {
    error "eco_route: [dict size $wanted] keep-outs of $keepout_file are not in the layout: [dict keys $wanted]"
}
puts "eco_route: removed $removed routing keep-outs"
write_db $out_dir/$eco_output

# eco_route_check.tcl judges the markers, in a stage of its own on the database written here

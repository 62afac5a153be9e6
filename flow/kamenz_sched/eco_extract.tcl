# Extraction of the routed top for the timing ECO
#
# Run by eco.tcl in a session of its own: extraction drops the detailed router's patches from the
# database in memory, so the session that edits and routes the layout must not extract it.

# Pass 1 repairs the detailed route (routed.odb). With ECO_PASSES=2, it writes routed_eco1.odb, and pass
# 2 (ECO_PASS=2) repairs what the route of pass 1 left, under the prefix eco2 for its files; the last pass
# writes routed_eco.odb, which the finishing stage reads
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
set eco_tag [expr {$eco_pass == 1 ? "eco" : "eco$eco_pass"}]
set eco_input [expr {$eco_pass == 1 ? "routed.odb" : "routed_eco[expr {$eco_pass - 1}].odb"}]
set eco_output [expr {$eco_pass == $eco_passes ? "routed_eco.odb" : "routed_eco$eco_pass.odb"}]
set_thread_count $::env(THREADS)
read_db $::env(OUT_DIR)/$eco_input

# The platform's rules, one set for every corner, as the finishing stage and sign-off use
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT_DIR)/${eco_tag}_before.spef
puts "eco_extract: wrote $::env(OUT_DIR)/${eco_tag}_before.spef"

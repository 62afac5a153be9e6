# Extraction of the routed top for the timing ECO
#
# Run by eco.tcl in a session of its own: extraction drops the detailed router's patches from the
# database in memory, so the session that edits and routes the layout must not extract it.

set_thread_count $::env(THREADS)
read_db $::env(OUT_DIR)/routed.odb

# The platform's rules, one set for every corner, as the finishing stage and sign-off use
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT_DIR)/eco_before.spef
puts "eco_extract: wrote $::env(OUT_DIR)/eco_before.spef"

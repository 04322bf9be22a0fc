# Pumori-SDE extraction of the detailed route for the timing ECO

source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/5_2_route.odb

# Extraction rewrites the wires and drops the router's patches, so it runs in
# a session of its own that writes no database. The kit has one set of
# extraction rules, which both corners read.
file delete $flow_dir/5_2_route.spef
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_dir/5_2_route.spef
if {![file exists $flow_dir/5_2_route.spef]} {
  stage_fail "extraction gave no parasitics"
}
stage_note "wrote 5_2_route.spef"

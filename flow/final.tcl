# Pumori-SDE final database and netlist

source [file join [file dirname [info script]] setup.tcl]
stage_note "reading 6_1_fill.odb"
read_db $flow_dir/6_1_fill.odb
read_views

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_constraints $constraints_dir/pumori_sde_func.sdc

# Write the layout and the constraints
write_def $flow_dir/6_final.def
write_sdc -no_timestamp -digits 3 $flow_dir/6_final.sdc
stage_note "wrote 6_final.def and 6_final.sdc"

# Write the netlist without fill, decap and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/6_final.v
stage_note "wrote 6_final.v"

finish_stage 6_final supplies placement

# Extract the routed wires for the own checks
# The database is written first, because extraction drops the router's patches.
file delete $flow_dir/6_final.spef
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
if {![file exists $flow_dir/6_final.spef]} {
  stage_fail "extraction gave no parasitics"
}
stage_note "wrote 6_final.spef"

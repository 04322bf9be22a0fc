# Pumori-SDE shift constraints as built

source [file join [file dirname [info script]] setup.tcl]
stage_note "reading 6_final.odb"
read_db $flow_dir/6_final.odb
read_views

# Read the shift constraints on the built tree
set ::clock_tree_built 1
read_constraints $constraints_dir/pumori_sde_shift.sdc

# Write them with every budget resolved
write_sdc -no_timestamp -digits 3 $flow_dir/6_final_shift.sdc
stage_note "wrote 6_final_shift.sdc"

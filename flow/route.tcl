# Pumori-SDE detailed routing

source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_corner_stage 5_1_grt
if {![grt::have_routes]} {
  stage_fail "5_1_grt.odb holds no global routes"
}

# Route on the global routing layers
# The first full pass ends the detailed route after its first iteration
# (iteration 0), so that the pass reaches fill, GDS and sign-off within one
# working session: in run backend-4 that iteration alone took 93 minutes at
# 12 threads and the run peaked at 45.8 GB of the machine's 47 GB. The
# violations that it leaves are counted in the stage's report and listed in
# signoff/pending. The full search and repair ($route_iterations iterations)
# is the next pass's.
set first_pass_end_iteration 0
set_routing_layers -signal $min_routing_layer-$max_signal_layer
set_routing_layers -clock $min_clock_layer-$max_signal_layer
detailed_route -droute_end_iter $first_pass_end_iteration -verbose 1 -output_drc $::flow_dir/5_2_route_drc.rpt

# Check the wires
if {[check_antennas]} {
  stage_fail "antenna violations after detailed routing"
}
stage_note "[detailed_route_num_drvs] routing violations"
if {![design_is_routed]} {
  stage_fail "the design has unrouted nets"
}

global_connect
finish_stage 5_2_route supplies placement

# Pumori-SDE detailed routing

source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_corner_stage 5_1_grt
if {![grt::have_routes]} {
  stage_fail "5_1_grt.odb holds no global routes"
}

# Route on the global routing layers, with the router's full search and repair.
# Run backend-5 ended after iteration 0 to reach GDS in one working session;
# this stage runs up to the router's default of 64 iterations. The setting is
# here, not in the shared back-end settings, so that a change reruns this stage
# and the ones after it only.
set route_iterations 64
set_routing_layers -signal $min_routing_layer-$max_signal_layer
set_routing_layers -clock $min_clock_layer-$max_signal_layer
detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc $::flow_dir/5_2_route_drc.rpt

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

# Pumori-SDE detailed routing

source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_corner_stage 5_1_grt
if {![grt::have_routes]} {
  stage_fail "5_1_grt.odb holds no global routes"
}

# Route on the global routing layers, up to the router's default of 64 iterations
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

# Pumori-SDE detailed routing

source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_corner_stage 5_1_grt
if {![grt::have_routes]} {
  stage_fail "5_1_grt.odb holds no global routes"
}

# Route on the global routing layers
set_routing_settings
route_in_detail 5_2_route

global_connect
finish_stage 5_2_route supplies placement

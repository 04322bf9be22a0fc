# Pumori-SDE timing ECO on the routed database: the route of the repaired design

source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_corner_stage 5_3_eco_repair
set block [ord::get_db_block]

# Remove every signal and clock wire, and route the whole design again.
# The repair stage runs in a session of its own, so that the extracted
# parasitics do not stay in memory beside the router.
# Run backend-10 first routed only the 1,685 changed nets, keeping the wires of
# the others, in one incremental round of global and detailed routing. The
# detailed router found pins outside the guides of clock nets whose registers
# had moved to another leaf ("pin not visited"), its connectivity check
# reported 12,571 breaks after the first iteration, and openroad ended with a
# segmentation fault. A whole route from the same placement is the
# route stage's proven recipe; with every unchanged cell in place, most nets
# take the same global routes as before.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
stage_note "$unrouted nets unrouted"

# Route globally with the layers and adjustments of the global routing stage.
# Without -allow_congestion, the route stops here on overflow.
set_routing_layers -signal $min_routing_layer-$max_signal_layer
set_routing_layers -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_signal_layer $routing_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
# No timing is estimated here: the detailed route of this design peaks near the
# machine's memory, and the sign-off times the extracted result.
global_route -congestion_report_file $::flow_dir/5_3_eco_congestion.rpt -congestion_iterations 100

# Route in detail, up to the router's default of 64 iterations
set route_iterations 64
detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc $::flow_dir/5_3_eco_drc.rpt

# Check the wires
if {[check_antennas]} {
  stage_fail "antenna violations after the ECO"
}
stage_note "[detailed_route_num_drvs] routing violations"
if {![design_is_routed]} {
  stage_fail "the design has unrouted nets"
}

global_connect
finish_stage 5_3_eco supplies placement

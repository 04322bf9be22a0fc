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
# segmentation fault. A whole route from the same placement is the route
# stage's recipe. It gives up the repairs' timing gain: in run backend-11 the
# repairs reached -20.2 ps on the old wires and sign-off found -54.9 ps and 13
# slew misses on the new ones.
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
# No timing is estimated here: the detailed route of this design peaks near the
# machine's memory, and the sign-off times the extracted result.
set_routing_settings
global_route -congestion_report_file $::flow_dir/5_3_eco_congestion.rpt -congestion_iterations 100
route_in_detail 5_3_eco

global_connect
finish_stage 5_3_eco supplies placement

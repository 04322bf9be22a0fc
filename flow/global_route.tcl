# Pumori-SDE global routing

source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_corner_stage 4_1_cts
set_dont_use $dont_use_cells

# Set the routing layers
set_routing_settings

# Route and report congestion
global_route -congestion_report_file $::flow_dir/5_1_congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair on routed estimates, with margins for the detailed route's detours
# Run backend-8 ended with 195 pins over the slew limit and one over the
# capacitance limit at SS after detailed routing, most of them clock-gate
# test enables that passed at global routing.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::flow_dir/5_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Let the last pass end with overflow, which the congestion report then locates.
# Hold buffers added at global routing overflowed it in the first back-end pass.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::flow_dir/5_1_congestion_timing.rpt

# Check antennas
# The kit's LEFs carry no antenna rules and it has no diode cell, so this finds
# nothing to repair. It stays in to catch a change of technology files.
if {[check_antennas]} {
  stage_fail "antenna violations after global routing"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

global_connect
finish_stage 5_1_grt supplies placement

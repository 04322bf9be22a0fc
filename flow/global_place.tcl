# Pumori-SDE global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_6_scan
set_dont_use $dont_use_cells

# Estimate congestion with the global router's layer settings
set_routing_layers -signal $min_routing_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_signal_layer $routing_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment

# Reweight the nets once, at 30% overflow, and keep the resizes virtual. Each round
# rebuffers the whole netlist and took over 20 minutes at 120,000 cells, and the
# repair stage after stitching does that work for good.
# Routability-driven mode is left out: in run backend-6 it estimated a
# weighted congestion of 1.195, reverted its inflation and kept the plain
# placement, for 22 more minutes. The lower target and the padding spread
# the cells instead.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
  -keep_resize_below_overflow 0 -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1

finish_stage 3_1_global supplies

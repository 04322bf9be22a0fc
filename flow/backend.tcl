# Pumori-SDE back-end setup

source [file join [file dirname [info script]] setup.tcl]

# Clock gate split
set cluster_gate ICGx4_ASAP7_75t_R
set gate_cluster 16

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set trunk_buffers 4
set hold_margin 5
# Setup margin of the repair on global routes, kept for the detailed route's
# changes of layer and its detours
set route_setup_margin 10

# Read both corners from the clock tree on, so that hold is repaired at the
# fast corner while setup is repaired at the slow one.
proc read_corner_views {} {
  source $::kit_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [lsort [glob $::kit_dir/lib/NLDM/asap7sc7p5t_*VT_${tag}_*]] {
      # Skip the later copy of the RVT simple cells, whose arcs differ from the SS set
      if {[string match *_250407.* $lib]} {
        continue
      }
      read_liberty -corner $corner $lib
    }
    foreach master [macro_masters] {
      read_liberty -corner $corner $::kit_dir/lib/NLDM/$master.lib
    }
  }
}

proc read_corner_stage {name} {
  stage_note "reading $name.odb"
  read_db $::flow_dir/$name.odb
  pad_cells
  read_corner_views
  read_constraints $::constraints_dir/pumori_sde_flow.sdc
  source $::kit_dir/setRC.tcl
}

# Routing layers and global routing adjustments, for every stage that routes.
# The detailed router reads only the layers.
proc set_routing_settings {} {
  set_routing_layers -signal $::min_routing_layer-$::max_signal_layer
  set_routing_layers -clock $::min_clock_layer-$::max_signal_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_signal_layer $::routing_adjustment
  set_global_routing_layer_adjustment M2 $::m2_adjustment
}

# Route in detail, up to the router's default of 64 iterations, and check the wires
proc route_in_detail {stage} {
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::flow_dir/${stage}_drc.rpt
  if {[check_antennas]} {
    stage_fail "antenna violations after detailed routing"
  }
  stage_note "[detailed_route_num_drvs] routing violations"
  if {![design_is_routed]} {
    stage_fail "the design has unrouted nets"
  }
}

# Pumori-SDE timing ECO on the routed database: threshold-voltage swaps only

source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_corner_stage 5_2_route
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The repair may only exchange a cell for its twin of another threshold
# voltage. The kit draws the three twins of a cell with the same outline and
# pins and differ only in their implant layers, so every routed wire stays valid
# and the stage routes nothing again. Run backend-11 repaired with sizing and
# buffers and then routed the whole design again: the repairs reached -20.2 ps
# on the first wires, and sign-off found -54.9 ps and 13 slew misses on the
# new ones. Run backend-10 routed only the changed nets, and the router crashed.
proc vt_family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}

# Note every cell's master, place and nets, and every net's routed wire
proc layout_signature {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}
set before [layout_signature $block]
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [$wire getLength]
  }
}

# The repair's cell swaps call back into the global router, which crashes in
# a session that has no global routes (signal 11 in the router's dirty-net
# callback). A global route in memory gives the callbacks their nets; it
# writes no guide and changes no wire.
set_routing_settings
global_route -allow_congestion -congestion_iterations 30

# Extract the routed wires
# The kit has one set of extraction rules, so both corners read the same RC.
define_process_corner -ext_model_index 0 routed
set spef $flow_dir/5_3_eco_routed.spef
file delete $spef
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  stage_fail "extraction gave no parasitics"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
proc report_timing_state {} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
report_timing_state

# Repair setup by threshold-voltage swaps alone, on every failing endpoint
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap -skip_last_gasp
report_timing_state

# Repair hold the same way: a cell on a failing path at FF goes to its slower
# twin, SLVT to LVT or LVT to RVT, where its setup slack at SS allows.
# Run backend-11 ended at -3.7 ps at FF on seven endpoints, on paths of two
# or three cells with an SLVT cell among them.
set hold_goal 2.0
set hold_setup_reserve 20.0
set hold_rounds 6
proc slower_twin {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    return $twin
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return $twin
  }
  return ""
}
# {endpoint slack pins} of each endpoint whose worst hold path is under the goal. The path
# objects are read out first, since a later slack query clears them.
proc failing_hold_paths {margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack] $pins]
  }
  return $paths
}
set hold_swapped 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set paths [failing_hold_paths $hold_goal]
  set round_swaps 0
  foreach path $paths {
    lassign $path endpoint slack pins
    set end_pin [get_pins -quiet $endpoint]
    if {$end_pin eq ""} {
      set end_pin [get_ports $endpoint]
    }
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      set twin [slower_twin [[$inst getMaster] getName]]
      if {$twin eq "" || [get_property $pin slack_max] < $hold_setup_reserve} {
        continue
      }
      set master [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      if {[get_property $pin slack_max] < 0} {
        $inst swapMaster $master
        continue
      }
      incr round_swaps
      if {[get_property $end_pin slack_min] >= $hold_goal} {
        break
      }
    }
  }
  stage_note "hold round $round: [llength $paths] endpoints under the margin, $round_swaps cells slowed"
  incr hold_swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
stage_note "$hold_swapped cells swapped to a slower twin for hold"
report_timing_state

# Hold the result to swaps: the same cells at the same places on the same nets,
# each in its own family, and the same wires
set swapped 0
dict for {name cell} [layout_signature $block] {
  if {![dict exists $before $name]} {
    stage_fail "the repair added the cell $name"
  }
  lassign [dict get $before $name] master location orient nets
  lassign $cell new_master new_location new_orient new_nets
  if {$new_location ne $location || $new_orient ne $orient || $new_nets ne $nets} {
    stage_fail "the repair moved or reconnected the cell $name"
  }
  if {$new_master ne $master} {
    if {[vt_family $new_master] ne [vt_family $master]} {
      stage_fail "the repair changed $name from $master to $new_master, which is not a twin"
    }
    incr swapped
  }
}
if {[dict size [layout_signature $block]] != [dict size $before]} {
  stage_fail "the repair removed cells"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  if {[dict exists $wires_before $name] != ($wire ne "NULL")
      || ($wire ne "NULL" && [$wire getLength] != [dict get $wires_before $name])} {
    stage_fail "the wires of $name changed"
  }
}
stage_note "$swapped cells swapped to another threshold voltage, every wire kept"

global_connect
finish_stage 5_3_eco supplies placement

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
    dict set wires_before [$net getName] [list [$wire length] [$wire count]]
  }
}

# Read the extracted route, which its own session wrote. The parasitics are
# read again after each round of swaps, before its result is judged; every
# wire is unchanged, so they still hold.
proc read_route_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/5_2_route.spef
  }
  report_parasitic_annotation
}

# {endpoint slack pins} of each endpoint whose worst path is under the goal,
# as the timer's pin objects. The path objects are read out first, since a
# later slack query clears them.
proc failing_paths {delay goal} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $goal] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
    lappend paths [list [get_property $path_end endpoint] [get_property $path_end slack] $pins]
  }
  return $paths
}

# Worst slack, failing endpoints and their total from a fresh path search.
# The timer's worst-slack report gave -1,066.9 ps after a single swap in a
# probe on the backend-11 route, while the path search found the same worst
# path as before the swap.
proc report_timing_state {step} {
  foreach {delay check} {max setup min hold} {
    set worst 0.0
    set total 0.0
    set paths [failing_paths $delay 0]
    foreach path $paths {
      set worst [expr {min($worst, [lindex $path 1])}]
      set total [expr {$total + [lindex $path 1]}]
    }
    stage_note [format "%s: %s %.1f ps, %d endpoints, %.1f ps in all" $step $check $worst [llength $paths] $total]
  }
  report_check_types -max_slew -max_capacitance -violators
}
proc worst_setup_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
}

# The twin one step faster (RVT, LVT, SLVT) or slower, if the library has it
proc vt_twin {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master - family vt]} {
    return ""
  }
  set index [lsearch {R L SL} $vt]
  incr index [expr {$direction eq "faster" ? 1 : -1}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set twin $family[lindex {R L SL} $index]
  if {[get_lib_cells -quiet $twin] eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Swap through the timer's own network edit, so that it times the new cell.
# The resizer's repair_timing is not used: its swaps removed the wires of the
# swapped cells' nets in a probe on the backend-11 route, which the check at
# the end of this stage caught.
proc swap_cell {pin master} {
  sta::replace_cell_cmd [$pin instance] [lindex [get_lib_cells $master] 0]
}

# One round over the endpoints under the goal: each logic cell on an
# endpoint's worst path moves one step faster for setup, or slower for hold,
# until the endpoint meets the goal. A swap stays only if the other check
# keeps its slack on that cell: hold at least hold_goal (or what it had) after
# a setup swap, and setup at least hold_setup_reserve before and 0 after a
# hold swap, and only if the endpoint gains.
proc swap_round {delay goal} {
  set direction [expr {$delay eq "max" ? "faster" : "slower"}]
  set other [expr {$delay eq "max" ? "slack_min" : "slack_max"}]
  set own [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
  set swaps 0
  foreach path [failing_paths $delay $goal] {
    lassign $path end_pin slack pins
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set twin [vt_twin $master $direction]
      if {$twin eq ""} {
        continue
      }
      set other_before [get_property $pin $other]
      if {$delay eq "min" && $other_before < $::hold_setup_reserve} {
        continue
      }
      set own_before [get_property $end_pin $own]
      swap_cell $pin $twin
      set other_after [get_property $pin $other]
      set own_after [get_property $end_pin $own]
      if {$own_after <= $own_before
          || ($delay eq "max" && $other_after < min($::hold_goal, $other_before))
          || ($delay eq "min" && $other_after < 0)} {
        swap_cell $pin $master
        continue
      }
      incr swaps
      if {$own_after >= $goal} {
        break
      }
    }
  }
  return $swaps
}

set hold_goal 2.0
set hold_setup_reserve 20.0
# Rounds stop early once one makes no swap. In run backend-12 each of the
# setup rounds 3 to 6 still made one more cell faster on the last endpoint.
set swap_rounds 20
read_route_parasitics
report_timing_state "routed"

# Setup: failing endpoints at SS, cells one step faster each round
set setup_swapped 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set swaps [swap_round max $setup_margin]
  stage_note "setup round $round: $swaps cells made faster"
  incr setup_swapped $swaps
  if {$swaps == 0} {
    break
  }
}
read_route_parasitics
report_timing_state "setup swaps"

# Hold: endpoints under the goal at FF, cells one step slower each round.
# Run backend-11 ended at -3.7 ps at FF on seven endpoints, on paths of two
# or three cells with an SLVT cell among them.
set setup_before_hold [worst_setup_slack]
set hold_swapped 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set swaps [swap_round min $hold_goal]
  stage_note "hold round $round: $swaps cells made slower"
  incr hold_swapped $swaps
  if {$swaps == 0} {
    break
  }
}
read_route_parasitics
report_timing_state "hold swaps"
if {[worst_setup_slack] < $setup_before_hold - 0.05} {
  stage_fail "the hold swaps took the worst setup slack from $setup_before_hold to [worst_setup_slack] ps"
}
stage_note "$setup_swapped swaps for setup, $hold_swapped for hold"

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
      || ($wire ne "NULL" && [list [$wire length] [$wire count]] ne [dict get $wires_before $name])} {
    stage_fail "the wires of $name changed"
  }
}
stage_note "$swapped cells swapped to another threshold voltage, every wire kept"

global_connect
finish_stage 5_3_eco supplies placement

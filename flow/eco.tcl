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
# {worst total count} of the endpoints under the goal, each slack counted
# from the goal: 0 and 0 when none is under it
proc deficit_summary {delay goal} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $goal] {
    set deficit [expr {[get_property $path_end slack] - $goal}]
    set worst [expr {min($worst, $deficit)}]
    set total [expr {$total + $deficit}]
    incr count
  }
  return [list $worst $total $count]
}
proc report_timing_state {step} {
  foreach {delay check} {max setup min hold} {
    lassign [deficit_summary $delay 0.0] worst total count
    stage_note [format "%s: %s %.1f ps, %d endpoints, %.1f ps in all" $step $check $worst $count $total]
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

# Clock gates are never swapped, since a swap there would move the clock of
# their registers; the clock rounds walk through them instead.
proc is_clock_gate {master} {
  return [string match ICG* $master]
}

# Swap through the timer's own network edit, so that it times the new cell.
# The resizer's repair_timing is not used: its swaps removed the wires of the
# swapped cells' nets in a probe on the backend-11 route, which the check at
# the end of this stage caught.
proc swap_cell {cell master} {
  sta::replace_cell_cmd $cell [lindex [get_lib_cells $master] 0]
}

# The worst slack of one check over every pin of a cell. A flop's clock pin
# carries the slack of the paths that it launches and its data pins that of
# the paths that it captures, so a flop's swap answers for both.
proc cell_slack {cell property} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set worst [expr {min($worst, [get_property $pin $property])}]
  }
  return $worst
}

# The swaps that may mend a failing path, as {cell direction} pairs: every
# cell that drives a point of the path, the launching flop included, one step
# faster for setup or slower for hold, and the capturing flop. For setup its
# faster twin needs less setup time; for hold it is tried slower, then
# faster, since the hold time of a flop differs between its twins. Clock
# gates are left out.
proc swap_choices {delay end_pin pins} {
  set direction [expr {$delay eq "max" ? "faster" : "slower"}]
  set choices {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      lappend choices [$pin instance] $direction
    }
  }
  if {![$end_pin is_top_level_port]} {
    lappend choices [$end_pin instance] $direction
    if {$delay eq "min"} {
      lappend choices [$end_pin instance] faster
    }
  }
  set swappable {}
  foreach {cell direction} $choices {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![is_clock_gate [[$inst getMaster] getName]]} {
      lappend swappable $cell $direction
    }
  }
  return $swappable
}

# One round over the endpoints under the goal: the cells that swap_choices
# offers for an endpoint's worst path move one step each, until the endpoint
# meets the goal. A swap stays only if the other check keeps its slack on
# every pin of that cell: hold at least hold_goal (or what it had) after a
# setup swap, and setup at least hold_setup_reserve before and 0 after a hold
# swap; only if the endpoint gains; and only if no pin goes over the slew
# limit. In a probe on the backend-12 route, the capturing flop of the
# last setup miss one step faster took it from -3.8 to -1.0 ps, and the
# launching flop of the worst hold miss, a scan-data path with no logic cell,
# one step slower took it from -3.2 to +3.9 ps.
proc swap_round {delay goal} {
  set other [expr {$delay eq "max" ? "slack_min" : "slack_max"}]
  set own [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
  set swaps 0
  foreach path [failing_paths $delay $goal] {
    lassign $path end_pin slack pins
    foreach {cell direction} [swap_choices $delay $end_pin $pins] {
      set master [get_property $cell ref_name]
      set twin [vt_twin $master $direction]
      if {$twin eq ""} {
        continue
      }
      set other_before [cell_slack $cell $other]
      if {$delay eq "min" && $other_before < $::hold_setup_reserve} {
        continue
      }
      set own_before [get_property $end_pin $own]
      set slew_before [sta::max_slew_violation_count]
      swap_cell $cell $twin
      set other_after [cell_slack $cell $other]
      set own_after [get_property $end_pin $own]
      if {$own_after <= $own_before
          || ($delay eq "max" && $other_after < min($::hold_goal, $other_before))
          || ($delay eq "min" && $other_after < 0)
          || [sta::max_slew_violation_count] > $slew_before} {
        swap_cell $cell $master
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

# The failing endpoints of both checks as deficits against their goals,
# setup against 0 and hold against hold_goal, and the pins over the slew
# limit: {setup total, setup worst, hold total, hold worst, slew pins}, each
# deficit 0 when nothing fails. A clock swap moves the clock of many
# registers, so it is judged on these figures over the whole design. The
# parasitics are read again first: in a probe on the clock tree's database,
# the incremental timing after a clock buffer's swap and its undoing drifted
# by up to 9 ps of worst setup slack from a fresh reading.
proc timing_deficits {} {
  read_route_parasitics
  set deficits {}
  foreach {delay goal} [list max 0.0 min $::hold_goal] {
    lassign [deficit_summary $delay $goal] worst total
    lappend deficits $total $worst
  }
  lappend deficits [sta::max_slew_violation_count]
  return $deficits
}

# The buffers and inverters of the clock network that drive a register's
# clock pin, nearest first, up to depth levels. The walk passes through a
# clock gate by its clock input, without offering the gate itself, and stops
# at a port or at any other cell.
proc clock_drivers {clock_pin depth} {
  set drivers {}
  set pin $clock_pin
  for {set level 0} {$level < $depth} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [[lindex $driver 0] instance]
    set master [get_property $cell ref_name]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[is_clock_gate $master]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $master] || [llength $inputs] != 1} {
      break
    }
    lappend drivers $cell
    set pin [lindex $inputs 0]
  }
  return $drivers
}

# The clock pin of the register that owns a data or clock pin, or "" for a port
proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [$pin instance]
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[dict exists $::register_clock_pins [get_full_name $clock_pin]]} {
      return $clock_pin
    }
  }
  return ""
}

# One round of clock swaps over the endpoints that still fail: the clock
# buffers of the capturing register one step slower for setup (a later
# capture) or faster for hold (an earlier one), and those of the launching
# register the other way. Each swap moves the clock of every register below
# that buffer, so it stays only if it lowers the failing check's deficit
# without raising its worst, and leaves the other check's total and worst
# deficit and the count of pins over the slew limit no worse. A swap that is
# undone leaves the figures as they were, since each reading starts from the
# parasitics. Run backend-13 ended on one setup endpoint whose path is a read
# of an SRAM into a flop through SLVT cells only, with the flop SLVT as well,
# where no data-path swap is left.
proc clock_round {delay} {
  set own_check [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
  set late [expr {$delay eq "max" ? "slower" : "faster"}]
  set early [expr {$delay eq "max" ? "faster" : "slower"}]
  if {$delay eq "max"} {
    lassign {0 1 2 3} own_total own_worst other_total other_worst
  } else {
    lassign {2 3 0 1} own_total own_worst other_total other_worst
  }
  set swaps 0
  set paths [failing_paths $delay 0.0]
  if {[llength $paths] == 0} {
    return 0
  }
  set before [timing_deficits]
  foreach path $paths {
    lassign $path end_pin slack pins
    set choices {}
    set capture_clock [register_clock_pin $end_pin]
    if {$capture_clock ne ""} {
      foreach cell [clock_drivers $capture_clock $::clock_depth] {
        lappend choices $cell $late
      }
    }
    set launch_clock [register_clock_pin [lindex $pins 0]]
    if {$launch_clock ne ""} {
      foreach cell [clock_drivers $launch_clock $::clock_depth] {
        lappend choices $cell $early
      }
    }
    foreach {cell direction} $choices {
      set master [get_property $cell ref_name]
      set twin [vt_twin $master $direction]
      if {$twin eq ""} {
        continue
      }
      swap_cell $cell $twin
      set after [timing_deficits]
      set kept [expr {[lindex $after $own_total] > [lindex $before $own_total] + 0.01
                      && [lindex $after $own_worst] >= [lindex $before $own_worst]
                      && [lindex $after $other_total] >= [lindex $before $other_total] - 0.001
                      && [lindex $after $other_worst] >= [lindex $before $other_worst]
                      && [lindex $after 4] <= [lindex $before 4]}]
      stage_note [format "clock swap %s: %s %s to %s, deficits from %s to %s" \
        [expr {$kept ? "kept" : "undone"}] [get_full_name $cell] $master $twin \
        [lmap value $before {format %.1f $value}] [lmap value $after {format %.1f $value}]]
      if {!$kept} {
        swap_cell $cell $master
        continue
      }
      set before $after
      incr swaps
      if {[get_property $end_pin $own_check] >= 0} {
        break
      }
    }
  }
  return $swaps
}

# Pins over the slew limit, read from the timer's report. The report must name
# as many pins as the timer counts, so that no line of it goes unread.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line - name]
        && $name ni $names} {
      lappend names $name
    }
  }
  set count [sta::max_slew_violation_count]
  if {[llength $names] != $count} {
    stage_fail "the slew report names [llength $names] pins where the timer counts $count"
  }
  return $names
}

# One round over the pins over the slew limit: the cell that drives each such
# net moves one step faster, flops included, since a faster twin drives a
# steeper edge. The swap stays only if the net's worst slew falls and the
# driver keeps its hold slack (at least hold_goal, or what it had). Clock
# gates are left alone, as in the timing rounds. In run
# backend-12, six pins on two nets were up to 38.5 ps over the limit; a probe
# on that route swapped the AO21 and the scan flop that drive them one step
# faster, which took the pins to 294.2 and 290.2 ps.
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc slew_round {} {
  set swaps 0
  set tried {}
  foreach name [slew_violations] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      stage_fail "the slew report names $name, which the timer does not find"
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      stage_note "slew: [get_full_name $net] has no single cell driving it"
      continue
    }
    set driver [lindex $driver 0]
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst eq "NULL" || [$inst getName] in $tried
        || [is_clock_gate [[$inst getMaster] getName]]} {
      continue
    }
    lappend tried [$inst getName]
    set master [[$inst getMaster] getName]
    set twin [vt_twin $master faster]
    if {$twin eq ""} {
      stage_note "slew: [$inst getName] ($master) has no faster twin"
      continue
    }
    set slew_before [net_worst_slew $net]
    set hold_before [cell_slack [$driver instance] slack_min]
    swap_cell [$driver instance] $twin
    if {[net_worst_slew $net] >= $slew_before
        || [cell_slack [$driver instance] slack_min] < min($::hold_goal, $hold_before)} {
      swap_cell [$driver instance] $master
      continue
    }
    incr swaps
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

# Slew: drivers of the nets over the limit, one step faster each round
set slew_swapped 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set swaps [slew_round]
  stage_note "slew round $round: $swaps cells made faster"
  incr slew_swapped $swaps
  if {$swaps == 0} {
    break
  }
}
read_route_parasitics
report_timing_state "slew swaps"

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

# Clock: what the data-path swaps left, one clock buffer at a time
set clock_depth 3
set register_clock_pins [dict create]
foreach clock_pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $clock_pin] 1
}
set clock_swapped 0
foreach delay {max min} {
  for {set round 1} {$round <= $swap_rounds} {incr round} {
    set swaps [clock_round $delay]
    stage_note "clock round $round for [expr {$delay eq "max" ? "setup" : "hold"}]: $swaps clock buffers swapped"
    incr clock_swapped $swaps
    if {$swaps == 0} {
      break
    }
  }
}
read_route_parasitics
report_timing_state "clock swaps"
stage_note "$slew_swapped swaps for slew, $setup_swapped for setup, $hold_swapped for hold, $clock_swapped of clock buffers"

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

# Pumori-SDE clock tree

source [file join [file dirname [info script]] backend.tcl]
read_corner_stage 3_5_clone
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set core [$block getCoreArea]

# Free the room held for hold buffers
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Detach the SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. They join the register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_clock_pins $pin
  }
}
stage_note "detached [llength $sram_clock_pins] SRAM clock pins"

# Buffer the trunk from the west pin to the centre
set clock_net [$block findNet clk]
set clock_sinks [$clock_net getITerms]
set pin_box [[lindex [$clock_net getBTerms] 0] getBBox]
set trunk_y [$pin_box yMin]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $clock_buffer]
set trunk_step [expr {($centre_x - [$core xMin]) / $trunk_buffers}]
set driven_net $clock_net
for {set index 1} {$index <= $trunk_buffers} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$index]
  [$buffer findITerm A] connect $driven_net
  set driven_net [odb::dbNet_create $block clk_trunk_$index]
  $driven_net setSigType CLOCK
  [$buffer findITerm Y] connect $driven_net
  $buffer setLocation [expr {[$core xMin] + $index * $trunk_step - $trunk_step / 2}] $trunk_y
  $buffer setPlacementStatus PLACED
}
foreach sink $clock_sinks {
  $sink disconnect
  $sink connect $driven_net
}
set trunk_net [$driven_net getName]
stage_note "trunk of $trunk_buffers buffers ends on $trunk_net"

# Legalize the trunk before the tree builder reads the locations
detailed_placement
for {set index 1} {$index <= $trunk_buffers} {incr index} {
  [$block findInst clk_trunk_buffer_$index] setPlacementStatus FIRM
}

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Build the tree below the trunk
# The tree builder skips the trunk nets, which have one sink each, and starts at
# the trunk's last buffer. Each clock gate drives its cluster directly, so the
# gates are balanced as sinks like the registers, without an insertion delay.
# Dummy loads stay out, because the tree builder finds no master for the fast
# corner's cells (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay

# Hang each SRAM on the nearest leaf of the register tree
# Only leaves that reach the trunk through buffers alone qualify, since the SRAMs
# run on the free-running clock. A leaf that clocks gates counts, because the
# registers beside the line buffers are all behind gates.
proc ungated {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    if {[string match clk_trunk_buffer_* [$inst getName]]} {
      return 1
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      if {[ungated $inst]} {
        lappend leaves $inst
      }
      break
    }
  }
}
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm Y] getNet]
  $pin connect $net
  stage_note "[[$pin getInst] getName] clocked from [$net getName], [ord::dbu_to_microns $best_distance] um away"
}

# Move each leaf buffer that stands far from its registers to their centre.
# The tree builder leaves the leaves of some gated subtrees at their branch
# points: in run backend-8 they stood 33 to 43 um from their registers, and
# the routed leaf wires gave clock-pin slews of up to 214 ps at TT (limit 60).
# Moving a leaf towards its sinks shortens the path to them, so the registers'
# latency does not grow. Leaves that clock an SRAM stay where they are.
set leaf_reach [ord::microns_to_dbu 20]
set moved_leaves 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [string match clk_trunk_buffer_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink_master [[$iterm getInst] getMaster]
    if {[$sink_master isBlock] || [string match BUF* [$sink_master getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$leaf || $sinks < 2} {
    continue
  }
  lassign [[$inst findITerm Y] getAvgXY] - out_x out_y
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  if {abs($centre_x - $out_x) + abs($centre_y - $out_y) > $leaf_reach} {
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    incr moved_leaves
  }
}
stage_note "moved $moved_leaves leaf clock buffers to the centre of their registers"

# Move each outlying register to the nearest sibling leaf of the clock tree
# The tree builder clusters some registers of a gated branch with a leaf that
# stands far from them: in run backend-10 a leaf of a support stage's clock gate
# drove five registers beside it and two 48 um away, the registers whose clock
# pins were over the 60 ps slew limit at TT in run backend-9. The tree stage
# of run backend-10 had 43 registers more than 25 um from their leaf. Sibling
# leaves, driven from the same net, share the latency up to their buffers, so
# a register that moves to the nearest of them keeps its arrival. The step
# runs here, before any route, so that no later stage changes a clock net.
set sink_reach [ord::microns_to_dbu 25]
set sink_gain [ord::microns_to_dbu 10]
proc leaf_driver {net} {
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}
set siblings [dict create]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {[leaf_driver $out] eq "NULL"} {
    continue
  }
  dict lappend siblings [[[$inst findITerm A] getNet] getName] $inst
}
set rehomed 0
dict for {parent buffers} $siblings {
  if {[llength $buffers] < 2} {
    continue
  }
  foreach buffer $buffers {
    lassign [[$buffer findITerm Y] getAvgXY] - bx by
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]
          || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance <= $sink_reach} {
        continue
      }
      set best $buffer
      set best_distance $distance
      foreach other $buffers {
        lassign [[$other findITerm Y] getAvgXY] - ox oy
        set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best ne $buffer && $best_distance < $distance - $sink_gain} {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        stage_note "[[$iterm getInst] getName] moved from [$buffer getName] to [$best getName], [ord::dbu_to_microns $best_distance] um away instead of [ord::dbu_to_microns $distance]"
        incr rehomed
      }
    }
  }
}
stage_note "$rehomed registers moved to a nearer sibling clock leaf"

# Buffer the long SRAM clock wires, then legalize the tree buffers
repair_clock_nets
estimate_parasitics -placement
detailed_placement

# The clock is propagated from here on, and the port budgets below count from
# the mean arrival of the propagated clocks.
set ::clock_tree_built 1

# Bring the registers on clk port paths near the mean clock arrival
# Sign-off holds each register on a path from or to a port within 5% of the
# period (47.05 ps) of the mean arrival of its clock at all registers, at every
# corner. In run backend-9 the ungated input registers arrived up to 83.7 ps
# early at SS and the gated ones late. An early register gets a delay buffer in
# front of its clock pin, as often as it stays early. A late register, or the
# clock gate in front of it, moves up one level of the tree. The slow corner
# spreads arrivals most, so the goal is set there.
set port_goal_ps 20.0
set port_delay_cell BUFx2_ASAP7_75t_L
set port_rounds 6

# Registers of clk on a path from or to a port budgeted against clk
proc clk_port_registers {} {
  set skipped {clk apb_pclk apb_presetn scan_en test_mode scan_in[0] scan_out[0]}
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $skipped || [string match apb_* $name] || $direction ni {input output}} {
      continue
    }
    if {$direction eq "input"} {
      set pins [sta::get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [sta::get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $found]
}

# {instance clock_pin offset_ps}: each port register, its clock pin in the
# timer and its offset from the mean arrival at the slow corner

proc port_offsets {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set offsets {}
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    if {$inst in $registers} {
      lappend offsets [list [sta::sta_to_db_inst [$pin instance]] $pin [expr {([dict get $corners slow] - $mean) * 1e12}]]
    }
  }
  return $offsets
}

# The clock pin of an instance, its net and the instance that drives it
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      return [list $iterm $net [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]]
    }
  }
  stage_fail "[$inst getName] has no clock pin"
}

# Move a clock pin up one level: from the net a buffer drives to its input net
proc hoist_clock_pin {iterm driver} {
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
      || [string match clk_trunk_buffer_* [$driver getName]]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upper
  return 1
}

# Move each late register, or its clock gate, up one level, once for each pin
proc hoist_late {late} {
  set moved {}
  set count 0
  foreach inst $late {
    lassign [clock_driver $inst] iterm net driver
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      lassign [clock_driver $driver] iterm net driver
    }
    if {$iterm in $moved} {
      continue
    }
    lappend moved $iterm
    incr count [hoist_clock_pin $iterm $driver]
  }
  return $count
}

set block [ord::get_db_block]
set port_registers [clk_port_registers]
stage_note "[llength $port_registers] registers on clk port paths"
estimate_parasitics -placement
set delay_count 0
set hoisted 0
for {set round 1} {$round <= $port_rounds} {incr round} {
  set early [dict create]
  set late {}
  foreach entry [port_offsets $port_registers] {
    lassign $entry inst pin offset
    if {$offset < -$port_goal_ps} {
      lassign [clock_driver $inst] iterm net driver
      dict lappend early [$net getName] [list $iterm $pin]
    } elseif {$offset > $port_goal_ps} {
      lappend late $inst
    }
  }
  stage_note "port registers, round $round: [tcl::mathop::+ 0 {*}[lmap {k v} $early {llength $v}]] early, [llength $late] late"
  if {![dict size $early] && ![llength $late]} {
    break
  }
  # Delay the early registers, one buffer for the early loads of each net
  dict for {net_name iterms} $early {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $iterms {
      lassign $entry iterm pin
      lappend pins $pin
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    incr delay_count
    insert_buffer -buffer_cell $port_delay_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location $location -buffer_name port_clock_delay -net_name port_clock
    # The command appends a number to the names, so the buffer is found by its load
    set buffer [[[[lindex $iterms 0 0] getNet] getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ne $port_delay_cell} {
      stage_fail "no delay buffer in front of [[lindex $iterms 0 0] getName]"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
  }
  incr hoisted [hoist_late $late]
  estimate_parasitics -placement
}
set worst 0.0
foreach entry [port_offsets $port_registers] {
  set worst [expr {max($worst, abs([lindex $entry 2]))}]
}
stage_note "port registers: $delay_count delay buffers, $hoisted clock pins moved up, worst offset [format %.1f $worst] ps at SS"

# Bring the window slot registers up to the mean clock arrival
# They take the dense ring SRAMs' read data with no logic between. In run
# backend-17 their gated clocks arrived about 230 ps after the SRAMs', so hold
# repair buffered the read nets, which also carry the window's bypass to the
# lanes, and setup fell to -179.1 ps at global routing. Moving their clock gates
# up the tree meets that hold without buffers and launches the slots earlier.

# {instance clock_pin offset_ps} of each window slot register, as port_offsets
proc slot_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set offsets {}
  dict for {pin corners} $pins {
    if {[regexp {^u_dense\.u_window\.g_slot\\?\[[0-9]\\?\]\.slot_reg} [get_full_name [$pin instance]]]} {
      lappend offsets [list [sta::sta_to_db_inst [$pin instance]] $pin [expr {([dict get $corners slow] - $mean) * 1e12}]]
    }
  }
  if {![llength $offsets]} {
    stage_fail "no window slot registers found"
  }
  return $offsets
}

set slot_hoisted 0
for {set round 1} {$round <= $port_rounds} {incr round} {
  set late {}
  foreach entry [slot_offsets] {
    lassign $entry inst pin offset
    if {$offset > $port_goal_ps} {
      lappend late $inst
    }
  }
  stage_note "window slot registers, round $round: [llength $late] late"
  if {![llength $late]} {
    break
  }
  set count [hoist_late $late]
  if {!$count} {
    break
  }
  incr slot_hoisted $count
  estimate_parasitics -placement
}
set worst -1e9
set slot_entries [slot_offsets]
foreach entry $slot_entries {
  set worst [expr {max($worst, [lindex $entry 2])}]
}
stage_note "window slot registers: [llength $slot_entries], $slot_hoisted clock pins moved up, latest [format %+.1f $worst] ps from the mean at SS"

# Read the constraints again with the tree built and the port registers moved
read_constraints $::constraints_dir/pumori_sde_flow.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold
# Setup repair is held to the worst tenth of the failing endpoints, which bounds
# its run time at this size. Global routing repairs again.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

global_connect
finish_stage 4_1_cts supplies placement

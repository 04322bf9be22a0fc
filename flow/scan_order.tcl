# Pumori-SDE scan chain order, shared by the stitching and cloning stages

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A first stage takes its D from the other clock or from an asynchronous reset pin
proc first_stage {inst} {
  set own [dict get $::domain [$inst getName]]
  foreach pin [get_fanin -to [sta::find_pin "[$inst getName]/D"] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      if {[get_full_name $pin] in $::async_reset_ports} {
        return 1
      }
      continue
    }
    set source [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $::domain $source] && [dict get $::domain $source] ne $own} {
      return 1
    }
  }
  return 0
}

# Order flops west to east along the lower half of a band and back along the upper
# half, so that each chain starts and ends near the scan pins on the west edge.
# Each half is walked in narrow columns, up one column and down the next.
proc loop_order {flops} {
  set by_y [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[center $inst]}]]
  set half [expr {[llength $by_y] / 2}]
  set outward [column_walk [lrange $by_y 0 [expr {$half - 1}]] 1]
  set back [column_walk [lrange $by_y $half end] -1]
  return [concat $outward $back]
}

proc column_walk {items direction} {
  set width [ord::microns_to_dbu 2.0]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set column [expr {$direction * ($x / $width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $height]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# Move a first stage away from the end of its chain
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} {
      set last [lindex $chain end]
      lset chain end [lindex $chain $index]
      lset chain $index $last
      return $chain
    }
  }
  stage_fail "every flop of a chain is a synchronizer first stage"
}

# Order every scan flop into the chains, as a list of flop lists by chain number.
# Chain 0 takes every APB flop, the core flops, register copies included, are cut
# into equal bands by height.
proc order_chains {} {
  set ::domain {}
  foreach clock {clk pclk} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      dict set ::domain [$inst getName] $clock
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops($clock) $inst
      }
    }
    stage_note "$clock clocks [llength $flops($clock)] scan flops"
  }
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$scan_flops != [llength $flops(clk)] + [llength $flops(pclk)]} {
    stage_fail "$scan_flops scan flops, of which [llength $flops(clk)] on clk and [llength $flops(pclk)] on pclk"
  }

  set chains {}
  set core_chains [expr {$::scan_chains - 1}]
  set core_flops [lsort -integer -index 2 [lmap inst $flops(clk) {list $inst {*}[center $inst]}]]
  set total [llength $core_flops]
  set start 0
  set number 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    if {$chain == $::apb_chain} {
      lappend chains [safe_end [loop_order $flops(pclk)]]
      continue
    }
    set end [expr {($number + 1) * $total / $core_chains}]
    set band [lmap item [lrange $core_flops $start [expr {$end - 1}]] {lindex $item 0}]
    lappend chains [safe_end [loop_order $band]]
    set start $end
    incr number
  }
  return $chains
}

# Wire the scan inputs of a chain's flops in order from a net, and return the
# output net of the last flop
proc wire_chain {net flops} {
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

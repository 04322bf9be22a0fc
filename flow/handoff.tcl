# Pumori-SDE pin order and scan chains

source [file join [file dirname [info script]] setup.tcl]
set views_dir $flow_dir/views
file mkdir $views_dir
stage_note "reading 6_final.odb"
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Sort the signal pins by edge
# Each pin goes on the die side nearest to its shape. The supplies are the M9
# straps, which sit on no edge.
foreach edge {south west north east} {
  set on_edge($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    stage_fail "[$bterm getName] has [llength $bpins] pin shapes"
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set gaps [list south [expr {[$shape yMin] - [$die yMin]}] west [expr {[$shape xMin] - [$die xMin]}] \
    north [expr {[$die yMax] - [$shape yMax]}] east [expr {[$die xMax] - [$shape xMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set offset [expr {$edge in {south north} ? $x - [$die xMin] : $y - [$die yMin]}]
  lappend on_edge($edge) [list $offset $layer [$bterm getName]]
}

# Write the pin order
set stream [open $views_dir/pumori_sde_pins.txt w]
puts $stream "# Pumori-SDE pin order"
puts $stream "# Written by flow/handoff.tcl from the final layout. South and north pins run west"
puts $stream "# to east, west and east pins south to north. The offset in um is the pin centre"
puts $stream "# from the die's south-west corner along the edge."
puts $stream "# edge offset layer pin"
set pins 0
foreach edge {south west north east} {
  foreach item [lsort -integer -index 0 $on_edge($edge)] {
    lassign $item offset layer name
    puts $stream [format "%-5s %9.3f %-2s %s" $edge [ord::dbu_to_microns $offset] $layer $name]
    incr pins
  }
  stage_note "$edge edge: [llength $on_edge($edge)] pins"
}
close $stream
stage_note "wrote pumori_sde_pins.txt with $pins pins"

# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_successors {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_successors $next [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
# A flop's polarity is 1 where it holds the inverse of the bit shifted in at
# scan_in. The scan flops pass their inverted output to the next scan input.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stream [open $views_dir/pumori_sde_chains.txt w]
puts $stream "# Pumori-SDE scan chains"
puts $stream "# Written by flow/handoff.tcl from the final layout. Each chain lists its flops in"
puts $stream "# shift order from scan_in, by their instance names in the netlist. Polarity 1"
puts $stream "# means that the flop holds, and scan_out shows, the inverse of the bit shifted"
puts $stream "# in at scan_in. Shift with scan_en and test_mode high. Chain $apb_chain is clocked"
puts $stream "# by apb_pclk, the others by clk."
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set polarity 0
  set flops {}
  while 1 {
    set next [scan_successors $net $polarity]
    if {[llength $next] != 1} {
      stage_fail "chain $chain reaches [llength $next] scan pins after [llength $flops] flops"
    }
    lassign [lindex $next 0] item polarity
    if {[string match scan_out* $item]} {
      if {$item ne "scan_out\[$chain\]"} {
        stage_fail "chain $chain ends on $item"
      }
      break
    }
    if {[llength $flops] >= $scan_flops} {
      stage_fail "chain $chain loops"
    }
    lappend flops [list [string map {\\ {}} [$item getName]] $polarity]
    set polarity [expr {!$polarity}]
    set net [[$item findITerm QN] getNet]
  }
  puts $stream ""
  puts $stream "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $flops] output_polarity $polarity"
  set index 0
  foreach flop $flops {
    lassign $flop name flop_polarity
    puts $stream "$index $flop_polarity $name"
    incr index
  }
  incr chained [llength $flops]
  stage_note "chain $chain: [llength $flops] flops"
}
close $stream
if {$chained != $scan_flops} {
  stage_fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}
stage_note "wrote pumori_sde_chains.txt with $chained flops"

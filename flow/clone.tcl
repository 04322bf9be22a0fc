# Pumori-SDE register cloning

source [file join [file dirname [info script]] backend.tcl]
read_stage 3_3_place
set_dont_use $dont_use_cells
set block [ord::get_db_block]

source [file join [file dirname [info script]] clone_registers.tcl]

# Split each clock gate into one copy for each cluster of its registers
# The tree builder balances a gate's own subtree against the free-running
# registers only coarsely, and put some gated registers 400 ps from the others.
# A gate that drives one cluster directly leaves the tree builder only registers
# and gates of about one delay to balance. The gates are split ahead of the
# register cloning, since each copy loads the enable register once more.
set gate_master [[ord::get_db] findMaster $cluster_gate]
set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $gate_master
  if {[llength $sinks] <= $gate_cluster} {
    continue
  }
  set groups [split_sinks $sinks $gate_cluster]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "${name}_cluster$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_cluster$index"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [centre_of $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  lassign [centre_of [lindex $groups 0]] x y
  $gate setLocation $x $y
}
stage_note "split [llength $gates] clock gates into [expr {[llength $gates] + $gate_copies}]"

# Clone the matcher registers that the clock gate copies and placement repair
# left above the load limit
clone_heavy_registers $matcher_max_loads $clone_rounds $clone_inverter

# Stitch the chains again over every scan flop, register copies included
# A copy leaves the cloning with its scan input on its own output. The chains are
# ordered anew from the placed locations and wired between the nets that the port
# buffers leave at each end: the net that reaches the first scan input from
# scan_in, and the pin that takes the last scan output towards scan_out.
source [file join [file dirname [info script]] scan_order.tcl]

proc is_scan_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc chain_head {port} {
  set net [$port getNet]
  while 1 {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      stage_fail "[$port getName] reaches [llength $sinks] pins on [$net getName]"
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $net
    }
    if {![is_scan_buffer $inst]} {
      stage_fail "[$port getName] reaches [$inst getName]"
    }
    set net [output_net $inst]
  }
}

proc chain_tail {port} {
  set sink $port
  set net [$port getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      stage_fail "[$port getName] is undriven on [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $sink
    }
    if {![is_scan_buffer $inst]} {
      stage_fail "[$port getName] is driven from [$inst getName]"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

set chains [order_chains]
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ends [list [chain_head [$block findBTerm "scan_in\[$chain\]"]] \
    [chain_tail [$block findBTerm "scan_out\[$chain\]"]]]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $ends $chain] head tail
  set flops [lindex $chains $chain]
  set net [wire_chain $head $flops]
  $tail disconnect
  $tail connect $net
  stage_note "chain $chain: [llength $flops] flops"
}

# Remove the repair buffers that the old scan connections leave without loads
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_scan_buffer $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net ne "NULL" && ![has_loads $net]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
stage_note "chains stitched again; removed $removed buffers left without loads"

# Stitching again moves one scan input load between flops, which the load limit
# must still allow
set heavy {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]] ||
      (![string match u_dense.* $name] && ![string match u_support.* $name])} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set buffers {}
  set inverters {}
  if {[llength [leaf_sinks $net 0 buffers inverters]] > $matcher_max_loads} {
    lappend heavy $name
  }
}
if {[llength $heavy]} {
  stage_fail "[llength $heavy] matcher registers above $matcher_max_loads loads after stitching: [lrange $heavy 0 9]"
}

# Repair slew and legalize around the copies
# Setup is repaired once the clock tree is built.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

finish_stage 3_5_clone supplies placement

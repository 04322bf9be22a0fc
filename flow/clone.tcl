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

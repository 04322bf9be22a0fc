# Pumori-SDE timing ECO on the routed database: repairs on the extracted wires

source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_corner_stage 5_2_route
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Extract the routed wires
# The kit has one set of extraction rules, so both corners read the same RC.
proc read_routed_parasitics {spef} {
  file delete $spef
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    stage_fail "extraction gave no parasitics"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Time changed nets on placement estimates until they are routed again
estimate_parasitics -placement
define_process_corner -ext_model_index 0 routed
read_routed_parasitics $flow_dir/5_3_eco_routed.spef

# Note each cell's master, so that only new and resized cells move
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then setup, then hold, on the extracted wires.
# Run backend-8 left 195 pins over the slew limit, one over the capacitance
# limit, setup misses down to -95 ps at SS and hold misses down to -3.7 ps at FF.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Move each outlying register to the nearest sibling leaf of the clock tree
# The tree builder clusters some registers of a gated branch with a leaf that
# stands far from them: in run backend-10 a leaf of a support stage's clock gate
# drove five registers beside it and two 48 um away, the registers whose clock
# pins were over the 60 ps slew limit at TT in run backend-9. The tree stage
# of run backend-10 had 43 registers more than 25 um from their leaf. Sibling
# leaves, driven from the same net, share the latency up to their buffers, so
# a register that moves to the nearest of them keeps its arrival. This runs
# after the repairs, which do not touch clock nets.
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

# Legalize with every unchanged cell locked, so that only new and resized
# cells move and the routing stage that follows finds the other cells where
# their extracted wires were
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal_placement
stage_note "[llength [$block getInsts]] cells, [dict size $masters_before] before the repairs, [llength $locked] left in place"

global_connect
finish_stage 5_3_eco_repair supplies placement

# Pumori-SDE stage setup

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set_thread_count $::env(NUM_CORES)

proc stage_note {message} {
  puts "flow: $message"
}

proc stage_fail {message} {
  puts "flow: FAIL $message"
  exit 1
}

proc macro_masters {} {
  set masters {}
  foreach {name master orientation} $::macro_plan {
    if {$master ni $masters} {
      lappend masters $master
    }
  }
  return $masters
}

# Read the slow-corner Liberty with the standard cells first, so that the SDC
# keeps their ps and fF rather than the ns and pF of the SRAM views.
proc read_views {} {
  source $::kit_dir/liberty_suppressions.tcl
  foreach lib [lsort [glob $::kit_dir/lib/NLDM/asap7sc7p5t_*VT_SS_*]] {
    read_liberty $lib
  }
  foreach master [macro_masters] {
    read_liberty $::kit_dir/lib/NLDM/$master.lib
  }
}

# Keep a free site beside every cell in each legalization, for pin access on M2
proc pad_cells {} {
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
}

proc read_constraints {sdc} {
  stage_note "reading [file tail $sdc]"
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages found]} {
    stage_fail "constraints: $found"
  }
}

proc read_stage {name} {
  stage_note "reading $name.odb"
  read_db $::flow_dir/$name.odb
  pad_cells
  read_views
  read_constraints $::constraints_dir/pumori_sde_flow.sdc
  source $::kit_dir/setRC.tcl
}

proc find_macro {name} {
  foreach {plan_name master orientation} $::macro_plan {
    if {$plan_name eq $name} {
      break
    }
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*.$name.macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_fail "expected one $master named *.$name.macro, found [llength $found]"
  }
  return [lindex $found 0]
}

proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    stage_fail "timing setup is incomplete"
  }
}

# Check that the centre of every signal pin of a macro sits on an M4 track
proc pins_on_track {inst} {
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] offset count pitch
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $offset) % $pitch} {
      return 0
    }
  }
  return 1
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      stage_fail "[$inst getName] is off the manufacturing grid"
    }
    if {![pins_on_track $inst]} {
      stage_fail "[$inst getName] has pins off the M4 tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "[$inst getName] lies outside the core"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stage_fail "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  return [llength $placed]
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "flow: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    stage_fail "$open supply pins are unconnected"
  }
}

proc check_legal_placement {} {
  if {[catch {check_placement -verbose} result]} {
    stage_fail "check_placement: $result"
  }
}

# Run the checks that every stage must pass, then save the stage
proc finish_stage {name args} {
  check_endpoints
  set macros [check_macros]
  stage_note "$macros macros placed legally"
  if {"supplies" in $args} {
    check_supplies
    stage_note "every supply pin is connected"
  }
  if {"placement" in $args} {
    check_legal_placement
    stage_note "placement is legal"
  }
  write_db $::flow_dir/$name.odb
  stage_note "wrote $name.odb"
}

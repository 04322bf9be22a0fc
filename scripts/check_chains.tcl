# Pumori-SDE scan chain check

# Read the database when run alone
if {![info exists violations]} {
  set project_root [file normalize [file join [file dirname [info script]] ..]]
  source $project_root/flow/settings.tcl
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
  set violations 0
  set alone 1

  proc violation {message} {
    puts "check_chains: VIOLATION $message"
    incr ::violations
  }

  proc progress {message} {
    puts "check_chains: $message"
  }

  progress "reading $::env(DB)"
  read_db $::env(DB)
  set block [ord::get_db_block]
}

proc chain_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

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

if {[$block findInst scan_tie] ne "NULL"} {
  if {[info exists alone]} {
    violation "the chains are not stitched"
  } else {
    progress "chains are not stitched yet"
  }
} else {
  source $kit_dir/liberty_suppressions.tcl
  foreach lib [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*VT_SS_*]] {
    read_liberty $lib
  }
  foreach {name master orientation} $macro_plan {
    if {![info exists read($master)]} {
      read_liberty $kit_dir/lib/NLDM/$master.lib
      set read($master) 1
    }
  }
  read_sdc $project_root/constraints/pumori_sde_flow.sdc

  set domain {}
  foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set chained 0
  set core_lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain == $apb_chain ? "pclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        violation "chain $chain forks or breaks after [llength $next] flops"
        break
      }
      set next [lindex $next 0]
      if {[string match scan_out* $next]} {
        if {$next ne "scan_out\[$chain\]"} {
          violation "chain $chain ends on $next"
        }
        break
      }
      if {[incr length] > $scan_flops} {
        violation "chain $chain loops"
        break
      }
      set name [$next getName]
      if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
        violation "chain $chain holds $name, which $clock does not clock"
      }
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    incr chained $length
    if {$last ne "" && [first_stage $last]} {
      violation "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    if {$chain != $apb_chain} {
      lappend core_lengths $length
    }
    progress "chain $chain: $length flops on $clock"
  }

  if {$chained != $scan_flops} {
    violation "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
  }
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if {$longest - $shortest > 1} {
    violation "core chains run from $shortest to $longest flops"
  }
}

# Give the verdict when run alone
if {[info exists alone]} {
  if {$violations} {
    progress "FAIL with $violations violations"
    exit 1
  }
  progress "PASS"
}

# Pumori-SDE register cloning, shared by the placement and cloning stages

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [string match "BUF*" [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_inverter {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [string match "INV*" [$master getName]]}]
}

# Collect the sink pins of a net with their polarity, looking through buffers and inverters
proc leaf_sinks {net parity buffers_name inverters_name} {
  upvar 1 $buffers_name buffers
  upvar 1 $inverters_name inverters
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set next [output_net $inst]
    set inner [expr {$next ne "NULL" && [llength [$next getBTerms]] == 0}]
    if {$inner && [is_buffer $inst]} {
      lappend buffers [$inst getName]
      lappend sinks {*}[leaf_sinks $next $parity buffers inverters]
    } elseif {$inner && [is_inverter $inst]} {
      lappend inverters $inst
      lappend sinks {*}[leaf_sinks $next [expr {1 - $parity}] buffers inverters]
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return $sinks
}

proc iterm_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Split sinks into groups of at most max_loads by halving along the wider side
proc split_sinks {sinks max_loads} {
  if {[llength $sinks] <= $max_loads} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [iterm_location $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set groups [expr {int(ceil([llength $sinks] / double($max_loads)))}]
  set half [expr {int(ceil($groups / 2.0)) * $max_loads}]
  set half [expr {min($half, [llength $sinks] - 1)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [split_sinks [lrange $sorted $half end] $max_loads]]
}

proc centre_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [iterm_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Copy a register with its data, clock and enable inputs
# The scan input of a copy is tied to its own output until the cloning stage
# stitches the chains again over every scan flop.
proc copy_register {inst name} {
  set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND} && $pin ne "SI"} {
      [$copy findITerm $pin] connect $net
    }
  }
  return $copy
}

proc move_sinks {group net} {
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst group} {
  lassign [centre_of $group] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Name a copy after its register
# The copy number goes inside Yosys's cell type suffix (reg$_DFF_P_CLONE1_), so
# that the copy still reads as its register. Copies named reg$_DFF_P__clone1
# found no RTL partner in the rtl check of run backend-5.
proc copy_name {name} {
  regsub {CLONE[0-9]+_$} $name {} stem
  set index 1
  while {[[ord::get_db_block] findInst "${stem}CLONE${index}_"] ne "NULL"} {
    incr index
  }
  return "${stem}CLONE${index}_"
}

# Clone until no matcher register is above the load limit
# Each round can push an upstream register over the limit, since every copy
# loads the register that drives its data input.
proc clone_heavy_registers {max_loads rounds inverter_name} {
  set block [ord::get_db_block]
  set inverter_master [[ord::get_db] findMaster $inverter_name]
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    # Find matcher registers above the load limit
    # Loads are counted through buffers and inverters. The scan flops have only an
    # inverted output, so most registers reach their loads through one inverter.
    set heavy {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      if {![string match u_dense.* $name] && ![string match u_support.* $name]} {
        continue
      }
      set net [output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      set buffers {}
      set inverters {}
      set sinks [leaf_sinks $net 0 buffers inverters]
      if {[llength $sinks] > $max_loads} {
        lappend heavy [list $inst $buffers]
      }
    }
    stage_note "[llength $heavy] matcher registers drive more than $max_loads loads"
    if {[llength $heavy] == 0} {
      break
    }
    if {$round > $rounds} {
      stage_fail "[llength $heavy] matcher registers are still above $max_loads loads after $rounds rounds"
    }

    # Take out the repair buffers behind them
    set removed {}
    foreach entry $heavy {
      lappend removed {*}[lindex $entry 1]
    }
    if {[llength $removed]} {
      remove_buffers {*}[lsort -unique $removed]
    }
    stage_note "removed [llength [lsort -unique $removed]] buffers"

    # Clone each heavy register next to its sinks
    # Each copy drives one group of one polarity, through an inverter of its own for
    # the inverted loads. The next flop of the chain stays on the original.
    set clones 0
    foreach entry $heavy {
      set inst [lindex $entry 0]
      set name [$inst getName]
      set output_net [output_net $inst]
      set buffers {}
      set inverters {}
      set sinks [leaf_sinks $output_net 0 buffers inverters]
      set scan_sinks {}
      set direct {}
      set inverted {}
      foreach sink $sinks {
        lassign $sink iterm parity
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend scan_sinks $iterm
        } elseif {$parity} {
          lappend inverted $iterm
        } else {
          lappend direct $iterm
        }
      }
      set groups {}
      # Leave one load for the scan input of each copy
      foreach group [split_sinks $direct [expr {$max_loads - max(1, [llength $scan_sinks])}]] {
        if {[llength $group]} {
          lappend groups [list 0 $group]
        }
      }
      foreach group [split_sinks $inverted [expr {$max_loads - 1}]] {
        if {[llength $group]} {
          lappend groups [list 1 $group]
        }
      }
      set index 0
      foreach item [lrange $groups 1 end] {
        lassign $item parity group
        incr index
        set copy [copy_register $inst [copy_name $name]]
        set copy_net [odb::dbNet_create $block "[$copy getName]_output"]
        [$copy findITerm QN] connect $copy_net
        [$copy findITerm SI] connect $copy_net
        place_at $copy $group
        if {$parity} {
          set inverter [odb::dbInst_create $block $inverter_master "[$copy getName]_inverter"]
          set inverted_net [odb::dbNet_create $block "[$copy getName]_inverted"]
          [$inverter findITerm A] connect $copy_net
          [$inverter findITerm Y] connect $inverted_net
          place_at $inverter $group
          move_sinks $group $inverted_net
        } else {
          move_sinks $group $copy_net
        }
        incr clones
      }

      # Keep the first group on the original, through its first inverter if inverted
      lassign [lindex $groups 0] parity group
      if {$parity} {
        set kept [lindex $inverters 0]
        move_sinks $group [output_net $kept]
      }

      # Remove the inverters left without loads
      set removed_inverters {}
      foreach pass {1 2} {
        foreach inverter [lreverse $inverters] {
          if {$inverter in $removed_inverters} {
            continue
          }
          set net [output_net $inverter]
          set loads [llength [$net getBTerms]]
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              incr loads
            }
          }
          if {$loads == 0} {
            odb::dbInst_destroy $inverter
            odb::dbNet_destroy $net
            lappend removed_inverters $inverter
          }
        }
      }
    }
    stage_note "round $round: added $clones register copies"
  }
}

# Scan chain trace

read_db $::env(DB)
set block [ord::get_db_block]
set scan_chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_out\[[0-9]+\]$}]]

# Find the flop or port behind a net, looking back through buffers and inverters
proc scan_source {net} {
  set inverted 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $inverted]
    }
    if {![regexp {^(BUF|HB|INV)} $master -> kind]} {
      return [list other [$inst getName] $inverted]
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none "[$inst getName]/A" $inverted]
    }
  }
}

# Walk each chain back from its scan output
set owner {}
set table [open $::env(CHAINS) w]
set faults 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set polarity 0
  set status ok
  set pin "scan_out\[$chain\]"
  while 1 {
    if {$net eq "NULL"} {
      set status "open at $pin"
      break
    }
    lassign [scan_source $net] kind source inverted
    set polarity [expr {$polarity ^ $inverted}]
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$chain\]"} {
        set status "starts at $source"
      }
      break
    }
    if {$kind ne "flop"} {
      set status "$pin is driven from $kind $source"
      break
    }
    set name [string map {\\ {}} [$source getName]]
    if {[dict exists $owner $name]} {
      set status "shares $name with chain [dict get $owner $name]"
      break
    }
    dict set owner $name $chain
    incr length
    set polarity [expr {!$polarity}]
    set pin "$name/SI"
    set net [[$source findITerm SI] getNet]
  }
  if {$status ne "ok"} {
    puts "scan_chains: VIOLATION chain $chain $status"
    incr faults
  }
  puts "scan_chains: chain $chain: $length flops, [expr {$polarity ? {inverting} : {not inverting}}]"
  puts $table "$chain $length $polarity $status"
}
close $table

# Check that every scan flop sits in one chain or copies a chained flop
# Register copies from the back end take the data input and clock of their original,
# and their scan input from their own output, so they stay out of the chains.
# Repair buffers, register copies and clock gate copies may sit between, so each
# input is named by what drives it: a port, a logic cell, or a register or clock
# gate named in turn by its own inputs, down to a few register levels.
proc source_signature {net depth} {
  set inverted 0
  while 1 {
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "$inverted:port:[$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "$inverted:undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {$depth > 0 && [string match ICG* $master]} {
      set enable [source_signature [[$inst findITerm ENA] getNet] [expr {$depth - 1}]]
      set clock [source_signature [[$inst findITerm CLK] getNet] $depth]
      return "$inverted:gate($enable,$clock)"
    }
    if {$depth > 0 && [string match SDF* $master]} {
      return "$inverted:[register_signature $inst [expr {$depth - 1}]]"
    }
    return "$inverted:cell:[string map {\\ {}} [$inst getName]]"
  }
}

proc register_signature {inst depth} {
  set data [source_signature [[$inst findITerm D] getNet] $depth]
  set clock [source_signature [[$inst findITerm CLK] getNet] 2]
  return "register($data,$clock)"
}

set originals {}
set loose {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $owner [string map {\\ {}} [$inst getName]]]} {
    dict set originals [register_signature $inst 2] 1
  } else {
    lappend loose $inst
  }
}
set copies 0
foreach inst $loose {
  if {[dict exists $originals [register_signature $inst 2]]} {
    incr copies
  } elseif {[incr faults] <= 10} {
    puts "scan_chains: VIOLATION [string map {\\ {}} [$inst getName]] is in no chain and copies no chained flop"
  }
}
puts "scan_chains: [dict size $owner] scan flops chained, $copies copies beside them, $faults violations"

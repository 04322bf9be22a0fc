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

# Count the scan flops outside every chain
set loose 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $owner $name]} {
    if {[incr loose] <= 10} {
      puts "scan_chains: VIOLATION $name is in no chain"
    }
  }
}
incr faults $loose
puts "scan_chains: [dict size $owner] scan flops chained, $loose outside every chain, $faults violations"

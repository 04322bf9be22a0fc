# SLVT check input with swapped thresholds
# Moves cells with an SLVT twin to it until SLVT holds a third of the counted
# cells, so that the share crosses the check's 28% limit whatever the cell
# count. A fixed set of masters gave 28.07% in one run and 27.78% in the next.

read_db $::env(DB)
set db [ord::get_db]
set target_pct 33.0

# Count the cells that the check counts: those with a signal pin
proc counted {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      return 1
    }
  }
  return 0
}

set total 0
set slvt 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    continue
  }
  incr total
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[regexp {^(.+_ASAP7_75t)_(L|R)$} $name -> base]} {
    set twin [$db findMaster ${base}_SL]
    if {$twin ne "NULL"} {
      lappend candidates $inst $twin
    }
  }
}
if {$total == 0} {
  puts "vt_swap_slvt: FAIL the database holds no counted cell"
  exit 1
}

# Swap in database order until the target is reached
set needed [expr {int(ceil($target_pct / 100.0 * $total)) - $slvt}]
set swapped 0
foreach {inst twin} $candidates {
  if {$swapped >= $needed} {
    break
  }
  $inst swapMaster $twin
  incr swapped
}
if {$swapped < $needed} {
  puts "vt_swap_slvt: FAIL only $swapped of $needed cells have an SLVT twin"
  exit 1
}
write_db $::env(BAD_DB)
puts [format "vt_swap_slvt: %d cells moved to SLVT in %s, %.2f%% of %d cells now SLVT" \
  $swapped $::env(BAD_DB) [expr {100.0 * ($slvt + $swapped) / $total}] $total]

# Scan check input with one register copy outside its chain

read_db $::env(DB)

# Close the chain around the first register copy and tie its scan input to its own output
foreach copy [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$copy getMaster] getName]] || ![string match *CLONE*_ [$copy getName]]} {
    continue
  }
  set output [[$copy findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && $inst ne $copy && [string match SDF* [[$inst getMaster] getName]]} {
      set scan_input [$copy findITerm SI]
      set before [$scan_input getNet]
      $iterm disconnect
      $iterm connect $before
      $scan_input disconnect
      $scan_input connect $output
      write_db $::env(BAD_DB)
      puts "scan_loose_copy: [$copy getName] taken out of its chain, in $::env(BAD_DB)"
      exit
    }
  }
}
puts "scan_loose_copy: no register copy drives a scan input"
exit 1

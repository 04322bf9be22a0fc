# Scan check input with one register copy fed from another net

read_db $::env(DB)

# Feed the first register copy from the scan input of its original,
# so that it copies no chained flop
foreach copy [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$copy getMaster] getName]] && [string match *CLONE*_ [$copy getName]]} {
    set original [[ord::get_db_block] findInst [regsub {CLONE[0-9]+_$} [$copy getName] {}]]
    set data [$copy findITerm D]
    $data disconnect
    $data connect [[$original findITerm SI] getNet]
    write_db $::env(BAD_DB)
    puts "scan_moved_copy: [$copy getName]/D moved to the scan input of its original, in $::env(BAD_DB)"
    exit
  }
}
puts "scan_moved_copy: no register copy found"
exit 1

# Pumori-SDE scan stitching

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_1_global

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_order.tcl]
set chains [order_chains]

# Wire each chain from scan_in to scan_out
set tie_net [$block findNet scan_tie_low]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set net [wire_chain [[$block findBTerm "scan_in\[$chain\]"] getNet] $flops]

  # Replace the RTL's tie on the output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
  stage_note "chain $chain: [llength $flops] flops"
}

# Drop the temporary tie
if {[llength [$tie_net getITerms]] != 1} {
  stage_fail "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

finish_stage 3_2_stitch supplies

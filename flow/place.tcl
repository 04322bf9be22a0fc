# Pumori-SDE repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clone_registers.tcl]
read_stage 3_2_stitch
set_dont_use $dont_use_cells

# Clone the matcher registers above the load limit ahead of repair.
# Repair would otherwise drive each of them through a long buffer chain,
# which the cloning stage takes out again (run place-2 in runs/).
clone_heavy_registers $matcher_max_loads $clone_rounds $clone_inverter

# Give every constant pin a tie cell of its own, 0.5 um beside it.
# Synthesis maps all constants to one tie cell, whose net then runs across the
# die: in run backend-8 it reached a register's D with 2.9 ns of slew.
set tie_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set tie_masters [$master getName] [$mterm getName]
      }
    }
  }
}
dict for {master port} $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$master/$port
}
stage_note "tie cells: [llength [get_cells -filter {ref_name =~ TIE*}]]"

# Buffer the ports
buffer_ports -inputs -outputs
stage_note "ports buffered"

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
stage_note "timing repaired"

# Turn the hold keep-outs soft before legalizing. The end caps of the rows beneath
# them sit inside, and check_placement rejects any cell in a hard blockage. Global
# placement has already kept the logic out, and hold repair removes them later.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

global_connect
finish_stage 3_3_place supplies placement

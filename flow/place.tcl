# Pumori-SDE repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clone_registers.tcl]
read_stage 3_2_stitch
set_dont_use $dont_use_cells

# Clone the matcher registers above the load limit ahead of repair.
# Repair would otherwise drive each of them through a long buffer chain,
# which the cloning stage takes out again (run place-2 in runs/).
clone_heavy_registers $matcher_max_loads $clone_rounds $clone_inverter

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

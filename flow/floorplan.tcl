# Pumori-SDE floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the kit and the netlist
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master [macro_masters] {
  read_lef $kit_dir/lef/$master.lef
}
read_views
read_verilog $flow_dir/1_synth.v
link_design pumori_sde
read_constraints $constraints_dir/pumori_sde_flow.sdc

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
stage_note [format "%d cells of %.0f um2, macros %.0f um2" $cell_count $cell_area $macro_area]

# Place the fixed outline around the core
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
stage_note [format "core %.3f x %.3f um, utilization %.3f" $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

finish_stage 2_1_floorplan

# Pumori-SDE filler cells

source [file join [file dirname [info script]] setup.tcl]
# Start from the routed database that the build names: views.mk holds the
# default and exports it
if {![info exists ::env(FILL_SOURCE)]} {
  stage_fail "FILL_SOURCE is not set; run the stage through make"
}
set source $::env(FILL_SOURCE)
if {$source ni {5_2_route 5_3_eco}} {
  stage_fail "FILL_SOURCE must be 5_2_route or 5_3_eco, not $source"
}
read_stage $source

# Fill the rows
# Give every flavour its own fillers. The placer fills each gap with the implant
# of the cells beside it, and stops on a flavour without any (DPL-0050).
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

# Check that no site is left empty
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getName] in $fill_cells} {
    incr fillers
  }
}
stage_note "$fillers filler and decap cells placed"
if {$cell_area != $row_area} {
  set gap [expr {($row_area - $cell_area) / double([$block getDbUnitsPerMicron]) ** 2}]
  stage_fail [format "%.3f um2 of the rows is still empty" $gap]
}
stage_note "every row is filled"

finish_stage 6_1_fill supplies placement

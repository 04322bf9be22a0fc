# Pumori-SDE floorplan and scan check

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_1_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/3_3_place.odb"}]
set violations 0

proc violation {message} {
  puts "check_floorplan: VIOLATION $message"
  incr ::violations
}

proc progress {message} {
  puts "check_floorplan: $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization and aspect at the floorplan
progress "reading $floorplan_db"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set core [$floorplan_block getCoreArea]
set built_width [expr {[$core dx] / double([$floorplan_block getDbUnitsPerMicron])}]
set built_height [expr {[$core dy] / double([$floorplan_block getDbUnitsPerMicron])}]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
set aspect [expr {$built_width / $built_height}]
progress [format "core %.3f x %.3f um, utilization %.3f, aspect %.3f" $built_width $built_height $utilization $aspect]
if {abs($built_width - $core_width) > 0.001 || abs($built_height - $core_height) > 0.001} {
  violation [format "core %.3f x %.3f um is not the fixed outline %.3f x %.3f um" \
    $built_width $built_height $core_width $core_height]
}
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  violation [format "utilization %.3f is not %.2f" $utilization $core_utilization]
}
if {abs($aspect - $core_aspect_ratio) > $aspect_tolerance} {
  violation [format "aspect ratio %.3f is not %.2f" $aspect $core_aspect_ratio]
}
odb::dbDatabase_destroy $floorplan

# Placed database
progress "reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]

# Macro orientations
set macros {}
foreach {name master orientation} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*.$name.macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    violation "found [llength $found] instances of $master named *.$name.macro"
    continue
  }
  set inst [lindex $found 0]
  dict set macros $name $inst
  if {[$inst getOrient] ne $orientation} {
    violation "$name is [$inst getOrient], planned $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    violation "$name is not fixed"
  }
}
progress "orientations checked on [dict size $macros] macros"

# Keep-outs along the pin edges
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set core [$block getCoreArea]
set depth [ord::microns_to_dbu $hold_keepout]
dict for {name inst} $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {min([$box xMax] + $depth, [$core xMax])}]
  } else {
    set x0 [expr {max([$box xMin] - $depth, [$core xMin])}]
    set x1 [$box xMin]
  }
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= $x0 && [$blockage xMax] >= $x1 &&
        [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    violation "no keep-out along the pin edge of $name"
  }
}
progress "keep-outs checked on [dict size $macros] pin edges"

# Pin sides and order
proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set low_layer [[[ord::get_db_tech] findLayer $min_signal_layer] getRoutingLevel]
set high_layer [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
set south {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low_layer || $level > $high_layer} {
        violation "$name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list $name {*}[port_center $bterm]]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list $name {*}[port_center $bterm]]
  } else {
    violation "$name is on neither the south nor the west edge"
  }
}

set group_order {}
foreach item [lsort -integer -index 1 $south] {
  set name [lindex $item 0]
  if {![regexp {^(s_left|s_right|m_disp)_} $name -> group]} {
    violation "$name is on the south edge"
    continue
  }
  if {[lindex $group_order end] ne $group} {
    lappend group_order $group
  }
  if {[regexp {_tdata\[([0-9]+)\]$} $name -> bit]} {
    lappend bits($group) $bit
  }
}
if {$group_order ne {s_left s_right m_disp}} {
  violation "south edge runs [join $group_order {, }] from west to east"
}
foreach group {s_left s_right m_disp} {
  set expected {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend expected $bit
  }
  if {![info exists bits($group)] || $bits($group) ne $expected} {
    violation "${group}_tdata is not LSB first from west to east"
  }
}
progress "[llength $south] pins on the south edge"

set buffer_bottom [$die yMax]
foreach name $line_buffers {
  if {[dict exists $macros $name]} {
    set buffer_bottom [expr {min($buffer_bottom, [[[dict get $macros $name] getBBox] yMin])}]
  }
}
foreach item $west {
  lassign $item name x y
  if {![regexp {^(apb_|scan_|clk$|rst_n$|test_mode$)} $name]} {
    violation "$name is on the west edge"
  }
  if {$y >= $buffer_bottom} {
    violation "$name lies in the line-buffer rows"
  }
  if {$name eq "clk"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {abs($y - $middle) > [ord::microns_to_dbu 1.0]} {
      violation [format "clk is %.3f um from mid-height" [microns [expr {$y - $middle}]]]
    }
  }
}
progress "[llength $west] pins on the west edge"

# Signal layers against the locked limits
set limits [open $project_root/signoff/pumori_sde.limits.toml]
set top_layer ""
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set limit_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {$high_layer > $limit_level} {
  violation "the flow routes signals up to $max_signal_layer, above $top_layer"
}
progress "signal pins and layers within $min_signal_layer to $max_signal_layer"

# Scan chains
source [file join $project_root scripts check_chains.tcl]

if {$violations} {
  progress "FAIL with $violations violations"
  exit 1
}
progress "PASS"

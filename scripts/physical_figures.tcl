# Utilization and clock figures at SS

set own_check physical_figures
source [file join [file dirname [info script]] own_setup.tcl]


# Sum the areas
# Filler and decap cells (class CORE SPACER) fill the rows after routing, so
# they are summed apart and left out of the utilization.
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0 || $cell_area <= 0} {
  fail "the database has no core or no standard cells"
}

puts [format "physical_figures: core %.2f x %.2f um, aspect %.3f (specification 1.6)" \
  $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "physical_figures: standard cells %.1f um2, macros %.1f um2, filler and decap %.1f um2, core %.1f um2" \
  $cell_area $macro_area $fill_area $core_area]
puts [format "physical_figures: utilization %.1f%% (cells and macros over the core; specification 53%% at the floorplan)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "physical_figures: cell density %.1f%% (cells over the core less the macros)" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# Time the clocks at SS
read_views
read_constraints $constraints_dir/pumori_sde_func.sdc
source $kit_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "physical_figures: reading parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "physical_figures: estimating parasitics from placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Report latency at the register clock pins
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "[get_full_name $pin] has no $clock arrival"
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    fail "$clock reaches no register"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "physical_figures: %s %d sinks, insertion delay mean %.1f ps, max %.1f ps, min %.1f ps, skew %.1f ps" \
    $clock [llength $arrivals] $mean $latest $earliest [expr {$latest - $earliest}]]
}

set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    incr direct
  }
}
if {$direct} {
  puts "physical_figures: note $direct registers sit on the clk port without a tree, so the latency figures mean nothing yet"
}
puts "physical_figures: DONE"

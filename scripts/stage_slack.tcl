# Matcher stage slack at SS

set quarter_period 235.0

# Stage classes from the RTL, as stage {arithmetic reason}
set stage_classes {
  dm_s0  {0 "issue: the head pixel and its queue entry are registered"}
  dm_s1  {0 "plane read: pixel fields are copied beside the SRAM access"}
  dm_s2  {1 "plane evaluation: slope terms reduced in carry-save form"}
  dm_s3  {1 "prior: carry-propagate add, rounding, clamp and window start"}
  dm_s4  {1 "support index: absolute disparity difference and clamp"}
  dm_s5  {0 "candidate select: register copies and ring read flags"}
  dm_s6  {1 "lane distances: sixteen byte differences per lane behind the window rotation"}
  dm_s7  {1 "lane cost: folded distances, negative count and penalty in one adder tree, and the fed-back first argmin pass"}
  dm_s8  {0 "register copies beside the first argmin pass"}
  dm_s9  {1 "argmin: cost compares in two levels of four and the limit test"}
  dm_s10 {0 "output packing into beats"}
  sm_s0  {0 "sweep issue and extension slot decode"}
  sm_s1  {0 "ring or extension word select"}
  sm_s2  {1 "byte differences, their ones' complement and the first SAD tree level"}
  sm_s3  {1 "last SAD tree levels with the negative byte count"}
  sm_s4  {1 "running best and second cost compares"}
  sm_s5  {1 "ratio test sum and result column arithmetic"}
}

set own_check stage_slack
source [file join [file dirname [info script]] own_setup.tcl]
set sdc $constraints_dir/pumori_sde_func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}

# Load the design at SS
read_views
read_constraints $sdc
source $kit_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "stage_slack: reading parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "stage_slack: estimating parasitics from placement"
  estimate_parasitics -placement
}

# Propagate the clocks once a tree drives the registers
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    incr direct
  }
}
if {$direct} {
  puts "stage_slack: clocks ideal, $direct registers sit on the clk port without a tree"
} else {
  puts "stage_slack: clocks propagated"
  set_propagated_clock [all_clocks]
}

# Take the worst setup slack of each stage
set worst {}
foreach inst [$block getInsts] {
  if {![regexp {^u_(dense|support)\..*\m((dm|sm)_s[0-9]+)_} [$inst getName] -> unit stage]} {
    continue
  }
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $stage_classes $stage]} {
    fail "[$inst getName] is in stage $stage, which has no class"
  }
  set slack [get_property [sta::find_pin "[$inst getName]/D"] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
    dict set worst $stage [list $slack [string map {\\ {}} [$inst getName]]]
  }
}

# Judge each stage
set violations 0
puts [format "stage_slack: %-7s %-11s %10s  %s" stage class "slack ps" "worst endpoint"]
dict for {stage class} $stage_classes {
  lassign $class arithmetic reason
  if {![dict exists $worst $stage]} {
    fail "stage $stage has no timed endpoint"
  }
  lassign [dict get $worst $stage] slack endpoint
  set kind [expr {$arithmetic ? "arithmetic" : "other"}]
  puts [format "stage_slack: %-7s %-11s %10.1f  %s" $stage $kind $slack $endpoint]
  if {$slack < 0} {
    puts [format "stage_slack: VIOLATION %s is negative at %.1f ps" $stage $slack]
    incr violations
  } elseif {$arithmetic && $slack > $quarter_period} {
    puts [format "stage_slack: VIOLATION %s (%s) has %.1f ps to spare, above %.0f ps" $stage $reason $slack $quarter_period]
    incr violations
  }
}
if {$violations} {
  fail "$violations stages out of balance"
}
puts "stage_slack: PASS every stage positive, no arithmetic stage above $quarter_period ps to spare"

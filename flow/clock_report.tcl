# clk_eng insertion, skew and its split, in one rate mode at SS, TT and FF
#
# The plan splits the insertion into the pins to the mux output (90 ps), the
# trunk (130 ps) and the part below each tap (110 ps). A tap is a clock_tap_*
# buffer of the tree that flow/cts.tcl builds, or a clock gate, which hangs on
# the same branch as the tap of its region.
set stage_corners {ss tt ff}
source flow/load.tcl

set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "long_range"}]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$build/cts/4_cts.odb"}]
set ::clock_tree_built 1
load_stage $database constraints/$mode.sdc

# Set after the SDC, whose own globals would otherwise replace them
set source_clock [dict get {long_range clk_lr short_range clk_sr} $mode]
set split_budget {pins 90 trunk 130 below 110 insertion 350 skew 80}
set block [ord::get_db_block]
estimate_parasitics -placement
sta::worst_slack_cmd max

# The tree below the mux: its OR takes the gated clk_lr.
foreach iterm [[[[sta::sta_to_db_inst [get_cells $mux_gate_lr]] findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set mux [$iterm getInst]
  }
}
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root $iterm
  }
}

# Walk down through buffers and clock gates; every other load is a sink.
set parent($root) ""
set nodes [list $root]
set sinks {}
set cells 0
for {set index 0} {$index < [llength $nodes]} {incr index} {
  set node [lindex $nodes $index]
  foreach load [[$node getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && [[$load getMTerm] getName] eq "CLK")} {
      incr cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set parent($output) $node
          set entry($output) $load
          lappend nodes $output
          if {[string match clock_tap_* [$inst getName]] || [string match ICG* $master]} {
            set is_tap($output) 1
          }
        }
      }
    } else {
      set parent($load) $node
      lappend sinks $load
    }
  }
}

proc late_arrival {iterm clock corner} {
  set pin [get_pins [$iterm getName]]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list $clock $corner rise]
  if {![dict exists $times $key]} {
    return ""
  }
  return [expr {[dict get $times $key] * 1e12}]
}

# The tap above each sink
foreach sink $sinks {
  set node $parent($sink)
  while {$node ne "" && ![info exists is_tap($node)]} {
    set node $parent($node)
  }
  if {$node eq ""} {
    utl::error FLW 160 "[$sink getName] hangs on no tap"
  }
  set tap_of($sink) $node
}
set taps [lsort -unique [lmap sink $sinks {set tap_of($sink)}]]

# Where the trunk ends for each tap: ahead of the padding buffers that
# flow/cts.tcl puts in front of early taps, whose delay is counted apart
foreach tap $taps {
  set node $tap
  while {[string match clock_pad_* [[$parent($node) getInst] getName]]} {
    set node $parent($node)
  }
  set trunk_end($tap) $entry($node)
}

set report [open $reports/cts_$mode.txt w]
puts $report "clk_eng in $mode (from $source_clock), ps"
puts $report "[llength $sinks] sinks, $cells buffers and gates below the mux, [llength $taps] taps\n"
puts $report [format "%-6s %8s %8s %8s %8s %10s %8s" corner pins trunk pads below insertion skew]
foreach corner $stage_corners {
  set mux_arrival [late_arrival $root $source_clock $corner]
  set latest ""
  set earliest ""
  set worst_trunk 0
  set worst_pads 0
  set worst_below 0
  foreach tap $taps {
    set tap_arrival($tap) [late_arrival $entry($tap) $source_clock $corner]
    set end_arrival [late_arrival $trunk_end($tap) $source_clock $corner]
    set worst_trunk [expr {max($worst_trunk, $end_arrival - $mux_arrival)}]
    set worst_pads [expr {max($worst_pads, $tap_arrival($tap) - $end_arrival)}]
  }
  foreach sink $sinks {
    set arrival [late_arrival $sink $source_clock $corner]
    if {$arrival eq ""} continue
    set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
    set worst_below [expr {max($worst_below, $arrival - $tap_arrival($tap_of($sink)))}]
  }
  puts $report [format "%-6s %8.1f %8.1f %8.1f %8.1f %10.1f %8.1f" $corner $mux_arrival $worst_trunk $worst_pads $worst_below \
    $latest [expr {$latest - $earliest}]]
}
puts $report [format "%-6s %8d %8d %8s %8d %10d %8d" budget [dict get $split_budget pins] [dict get $split_budget trunk] - \
  [dict get $split_budget below] [dict get $split_budget insertion] [dict get $split_budget skew]]
puts $report "\npins: clock pin to the mux output; trunk: mux output to the padding or the input of a tap"
puts $report "pads: padding in front of a tap; below: tap input to a sink"
puts $report "insertion: latest sink; skew: latest minus earliest sink"
close $report

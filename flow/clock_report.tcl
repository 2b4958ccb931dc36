# clk_eng insertion and skew of the trial tree, in one rate mode at SS, TT and FF
#
# The plan splits the insertion into the pins to the mux output (90 ps), the
# trunk (130 ps) and the part below each tap (110 ps). On this tree a tap is
# the highest node whose sinks all lie within tap_span of each other.
set stage_corners {ss tt ff}
source flow/load.tcl

set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "long_range"}]
set ::clock_tree_built 1
load_stage $build/cts/4_cts.odb constraints/$mode.sdc

# Set after the SDC, whose own globals would otherwise replace them
set source_clock [dict get {long_range clk_lr short_range clk_sr} $mode]
set tap_span 60.0
set split_budget {pins 90 trunk 130 below 110 insertion 350 skew 80}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
sta::worst_slack_cmd max

# The tree below the mux: its OR takes the gated clk_lr, perhaps through
# buffers that placement added.
set net [[[sta::sta_to_db_inst [get_cells $mux_gate_lr]] findITerm GCLK] getNet]
set mux ""
while {$mux eq ""} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set mux $inst
    }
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
for {set index 0} {$index < [llength $nodes]} {incr index} {
  set node [lindex $nodes $index]
  foreach load [[$node getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && [[$load getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set parent($output) $node
          set entry($output) $load
          lappend nodes $output
        }
      }
    } else {
      set parent($load) $node
      lappend sinks $load
    }
  }
}

# Span of the sinks below each node
foreach sink $sinks {
  lassign [$sink getAvgXY] found x y
  set node $parent($sink)
  while {$node ne ""} {
    if {[info exists box($node)]} {
      lassign $box($node) x0 y0 x1 y1
      set box($node) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
      set box($node) [list $x $y $x $y]
    }
    set node $parent($node)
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

set report [open $reports/cts_$mode.txt w]
puts $report "clk_eng in $mode (from $source_clock), trial tree, ps"
puts $report "[llength $sinks] sinks, [expr {[llength $nodes] - 1}] buffers and gates below the mux; a tap spans at most $tap_span um\n"
puts $report [format "%-6s %8s %8s %8s %10s %8s %8s" corner pins trunk below insertion skew taps]
foreach corner $stage_corners {
  set mux_arrival [late_arrival $root $source_clock $corner]
  set latest ""
  set earliest ""
  set worst_trunk 0
  set worst_below 0
  set taps {}
  foreach sink $sinks {
    set arrival [late_arrival $sink $source_clock $corner]
    if {$arrival eq ""} continue
    set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]

    # The tap: climb while the node above still spans no more than tap_span.
    set tap $parent($sink)
    while {$parent($tap) ne ""} {
      lassign $box($parent($tap)) x0 y0 x1 y1
      if {max($x1 - $x0, $y1 - $y0) > $tap_span * $dbu} break
      set tap $parent($tap)
    }
    set tap_input [expr {$tap eq $root ? $root : $entry($tap)}]
    set tap_arrival [late_arrival $tap_input $source_clock $corner]
    set worst_trunk [expr {max($worst_trunk, $tap_arrival - $mux_arrival)}]
    set worst_below [expr {max($worst_below, $arrival - $tap_arrival)}]
    dict set taps $tap 1
  }
  puts $report [format "%-6s %8.1f %8.1f %8.1f %10.1f %8.1f %8d" $corner $mux_arrival $worst_trunk $worst_below \
    $latest [expr {$latest - $earliest}] [dict size $taps]]
}
puts $report [format "%-6s %8d %8d %8d %10d %8d" budget {*}[dict values $split_budget]]
puts $report "\npins: clock pin to the mux output; trunk: mux output to the input of a tap; below: tap input to a sink"
puts $report "insertion: latest sink; skew: latest minus earliest sink"
close $report

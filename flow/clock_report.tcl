# clk_eng insertion, skew and its split, in one rate mode
#
# The insertion budget is split into the pins to the mux output (90 ps), the
# trunk (130 ps) and the part below each tap (110 ps). A tap is a clock_tap_*
# buffer of the tree that flow/cts.tcl builds, or a clock gate, which hangs on
# the same branch as the tap of its region.

# After the tree a report of all corners; with CLOCK_STAGE=final a check of
# one corner on the extracted final layout
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "long_range"}]
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "build/checks/clock"}]
set verdicts {}

# Verdicts of the final check, one file per mode and corner
proc verdict {result text} {
  global mode corner verdicts
  set line "$result $mode $corner: $text"
  lappend verdicts $line
  puts $line
}

proc write_result {{table {}}} {
  global work mode corner verdicts
  file mkdir $work
  set result [open $work/${mode}_$corner.txt w]
  foreach line $table {
    puts $result $line
  }
  if {$table ne {}} {
    puts $result ""
  }
  puts $result [join $verdicts \n]
  close $result
}

proc give_up {text} {
  verdict FAIL $text
  write_result
  exit 1
}

if {$stage ni {cts final}} {
  error "CLOCK_STAGE is $stage, not cts or final"
}
if {$stage eq "final" && $corner ni {ss tt ff}} {
  set corner any
  give_up "CLOCK_CORNER must be ss, tt or ff in the final check"
}

# The final check loads one corner only. With several corners loaded, the
# clock latencies through generated clocks mix the corners.
if {$stage eq "final"} {
  set stage_corners [list $corner]
} else {
  set stage_corners {ss tt ff}
}
source flow/load.tcl

set default_database [dict get [list cts $build/cts/4_cts.odb final $build/final/6_final.odb] $stage]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : $default_database}]
if {$stage eq "final" && ![file isfile $database]} {
  give_up "no database $database"
}
set ::clock_tree_built 1
load_stage $database constraints/$mode.sdc

# Set after the SDC, whose own globals would otherwise replace them
set source_clock [dict get {long_range clk_lr short_range clk_sr} $mode]
set split_budget {pins 90 trunk 130 below 110 insertion 350 skew 80}
set block [ord::get_db_block]

# Parasitics
# The extraction depends on neither mode nor corner, so the SPEF is kept with
# the SHA-256 of its database and reused only while that matches. The stamp
# goes before a new extraction, so a SPEF cut short is never reused.
if {$stage eq "final"} {
  file mkdir $work
  set spef $work/[file rootname [file tail $database]].spef
  set database_hash [lindex [exec sha256sum $database] 0]
  set stored_hash ""
  if {[file isfile $spef] && [file isfile $spef.sha256]} {
    set stamp [open $spef.sha256]
    set stored_hash [string trim [read $stamp]]
    close $stamp
  }
  if {$stored_hash eq $database_hash} {
    puts "Reusing $spef, extracted from this database"
  } else {
    puts "Extracting $database into $spef"
    file delete $spef.sha256
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    set stamp [open $spef.sha256 w]
    puts $stamp $database_hash
    close $stamp
  }
  if {![file isfile $spef] || [file size $spef] == 0} {
    give_up "no SPEF $spef"
  }
  if {[catch {read_spef -corner $corner $spef} message]} {
    give_up "SPEF $spef not read: $message"
  }
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# The tree below the mux: its OR takes the gated clk_lr.
foreach iterm [[[[sta::sta_to_db_inst [get_cells $mux_gate_lr]] findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set mux [$iterm getInst]
  }
}
if {$stage eq "final" && ![info exists mux]} {
  give_up "no clock mux behind $mux_gate_lr"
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
if {$stage eq "final" && [llength $sinks] == 0} {
  give_up "no sink below the mux output [$root getName]"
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
set untraced {}
foreach sink $sinks {
  set node $parent($sink)
  while {$node ne "" && ![info exists is_tap($node)]} {
    set node $parent($node)
  }
  if {$node eq ""} {
    if {$stage eq "final"} {
      lappend untraced [get_full_name [get_pins [$sink getName]]]
      continue
    }
    utl::error FLW 160 "[$sink getName] hangs on no tap"
  }
  set tap_of($sink) $node
}
set taps [lsort -unique [lmap sink [array names tap_of] {set tap_of($sink)}]]

# Where the trunk ends for each tap: ahead of the padding buffers that
# flow/cts.tcl puts in front of early taps, whose delay is counted apart
foreach tap $taps {
  set node $tap
  while {[string match clock_pad_* [[$parent($node) getInst] getName]]} {
    set node $parent($node)
  }
  set trunk_end($tap) $entry($node)
}

# Register clock pins off the tree
# A sink whose clock pin was cut from the tree is not on the walk above, so
# every register clock pin must carry a clock. One that carries the source
# clock through the mux output must also be a sink of the walk; the mux's own
# registers take the source clock ahead of it.
proc behind {pin through} {
  set vertex [lindex [$pin vertices] 0]
  set found 0
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      if {$through in [lmap step [[$paths next] pins] {get_full_name $step}]} {
        set found 1
      }
    }
    $paths finish
  }
  return $found
}

set unclocked {}
set unwalked {}
if {$stage eq "final"} {
  foreach sink $sinks {
    set on_tree($sink) 1
  }
  foreach {output input} [array get entry] {
    set on_tree($input) 1
  }
  set root_name [get_full_name [get_pins [$root getName]]]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set clocks {}
    foreach edge {rise fall} {
      foreach key [dict keys [::clock_arrival::edges $vertex $edge max]] {
        lappend clocks [lindex $key 0]
      }
    }
    if {$clocks eq {}} {
      lappend unclocked [get_full_name $pin]
    } elseif {$source_clock in $clocks && ![info exists on_tree([sta::sta_to_db_pin $pin])] && [behind $pin $root_name]} {
      lappend unwalked [get_full_name $pin]
    }
  }
}

# Stages of the latest sink's path: each cell from its input to its output,
# and the wire from its output to the next input, with the distance between
# the two pins
proc latest_path {sink clock corner} {
  global parent entry
  set steps {}
  set node $sink
  while {$node ne ""} {
    lappend steps $node
    if {[info exists entry($node)]} {
      lappend steps $entry($node)
    }
    set node $parent($node)
  }
  set steps [lreverse $steps]
  set lines {}
  set previous ""
  foreach step $steps {
    set arrival [late_arrival $step $clock $corner]
    lassign [$step getAvgXY] found x y
    set x [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set y [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$previous ne ""} {
      lassign $previous previous_arrival previous_x previous_y previous_output
      set kind [expr {$previous_output ? "wire" : "cell"}]
      set length [expr {$previous_output ? abs($x - $previous_x) + abs($y - $previous_y) : 0.0}]
      lappend lines [format "  %-4s %7.1f %7.1f um  %-28s %s" $kind [expr {$arrival - $previous_arrival}] $length \
        [[[$step getInst] getMaster] getName] [$step getName]]
    }
    set previous [list $arrival $x $y [$step isOutputSignal]]
  }
  return $lines
}

set title [dict get [list cts "clk_eng in $mode (from $source_clock), ps" \
  final "clk_eng in $mode (from $source_clock) after final, extracted, ps"] $stage]
set table [list $title "[llength $sinks] sinks, $cells buffers and gates below the mux, [llength $taps] taps" ""]
lappend table [format "%-6s %8s %8s %8s %8s %10s %8s" corner pins trunk pads below insertion skew]
foreach corner $stage_corners {
  set mux_arrival [late_arrival $root $source_clock $corner]
  if {$stage eq "final" && $mux_arrival eq ""} {
    give_up "no $source_clock arrival at the mux output [$root getName]"
  }
  set latest ""
  set earliest ""
  set worst_trunk 0
  set worst_pads 0
  set worst_below 0
  set unmeasured_taps {}
  foreach tap $taps {
    set tap_arrival($tap) [late_arrival $entry($tap) $source_clock $corner]
    set end_arrival [late_arrival $trunk_end($tap) $source_clock $corner]
    if {$tap_arrival($tap) eq "" || $end_arrival eq ""} {
      lappend unmeasured_taps [get_full_name [get_pins [$entry($tap) getName]]]
      continue
    }
    set worst_trunk [expr {max($worst_trunk, $end_arrival - $mux_arrival)}]
    set worst_pads [expr {max($worst_pads, $tap_arrival($tap) - $end_arrival)}]
  }
  set unmeasured_sinks {}
  foreach sink $sinks {
    set arrival [late_arrival $sink $source_clock $corner]
    if {$arrival eq ""} {
      lappend unmeasured_sinks [get_full_name [get_pins [$sink getName]]]
      continue
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest_sink $sink
    }
    set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
    if {[info exists tap_of($sink)] && $tap_arrival($tap_of($sink)) ne ""} {
      set worst_below [expr {max($worst_below, $arrival - $tap_arrival($tap_of($sink)))}]
    }
  }
  if {$stage eq "final" && $latest eq ""} {
    give_up "no $source_clock arrival at any of [llength $sinks] sinks"
  }
  set insertion $latest
  set skew [expr {$latest - $earliest}]
  set latest_path($corner) [latest_path $latest_sink $source_clock $corner]
  lappend table [format "%-6s %8.1f %8.1f %8.1f %8.1f %10.1f %8.1f" $corner $mux_arrival $worst_trunk $worst_pads $worst_below \
    $insertion $skew]
}
lappend table [format "%-6s %8d %8d %8s %8d %10d %8d" budget [dict get $split_budget pins] [dict get $split_budget trunk] - \
  [dict get $split_budget below] [dict get $split_budget insertion] [dict get $split_budget skew]]
lappend table "" "pins: clock pin to the mux output; trunk: mux output to the padding or the input of a tap"
lappend table "pads: padding in front of a tap; below: tap input to a sink"
lappend table "insertion: latest sink; skew: latest minus earliest sink"
foreach corner $stage_corners {
  lappend table "" "latest sink at $corner, ps and Manhattan distance between the pins"
  lappend table {*}$latest_path($corner)
}

if {$stage eq "cts"} {
  set report [open $reports/cts_$mode.txt w]
  puts $report [join $table \n]
  close $report
} else {
  # Budgets and anything left unmeasured
  foreach {what names} [list \
    "sinks on no tap" $untraced \
    "taps without a $source_clock arrival" $unmeasured_taps \
    "sinks without a $source_clock arrival" $unmeasured_sinks \
    "register clock pins without a clock" $unclocked \
    "register clock pins behind the mux but off the tree" $unwalked] {
    if {[llength $names] > 0} {
      verdict FAIL "unmeasured, [llength $names] $what (first: [join [lrange $names 0 4] {, }])"
    }
  }
  foreach {figure value} [list insertion $insertion skew $skew] {
    set budget [dict get $split_budget $figure]
    if {$value > $budget} {
      verdict FAIL [format "%s %.1f ps over the %d ps budget" $figure $value $budget]
    } else {
      verdict PASS [format "%s %.1f ps within the %d ps budget" $figure $value $budget]
    }
  }
  write_result $table
  if {[lsearch -glob $verdicts FAIL*] >= 0} {
    exit 1
  }
}

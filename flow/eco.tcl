# Post-route ECO: setup and hold repair in every mode, then a new detailed route
#
# Sign-off times each mode at each corner in a session of its own, and an SDC
# cannot be taken back once read, so extraction, timing and each mode's repair
# run as child sessions of this script (ECO_STEP). The repairs are recorded as
# edits and replayed here inside one incremental global route.
source flow/setup.tcl
source flow/shared.tcl
source flow/signoff_order.tcl

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "stage"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build/eco"}]
set eco_reports [expr {[info exists ::env(ECO_OUT)] ? "$out/reports" : $reports}]
set modes {long_range short_range scan_shift}

# Margins in ps. They cover the step from the repair's estimated wires on the
# new nets to the routed ones, and the change of every net's wiring when the
# block is routed again below: in run r06 the worst setup slack at SS fell
# from 17.3 to 4.7 ps there. The hold repair guards setup at FF only, by the
# smaller margin.
set eco_hold_margin 8
set eco_setup_margin 20
set eco_setup_guard 5

switch $step {
  extract {
    extract_signoff $::env(ECO_DB) $::env(ECO_SPEF)
    exit
  }

  timing {
    # One mode at one corner, loaded in sign-off's order
    load_signoff_order $::env(ECO_DB) $::env(ECO_SPEF) $::env(ECO_MODE) $::env(ECO_CORNER)

    set result {}
    foreach {check side} {setup max hold min} {
      dict set result ${check}_slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      dict set result ${check}_failing [sta::endpoint_violation_count $side]
    }
    set file [open $::env(ECO_RESULT) w]
    puts $file $result
    close $file
    utl::redirectFileBegin [file rootname $::env(ECO_RESULT)].rpt
    report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end
    report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end
    utl::redirectFileEnd
    exit
  }

  repair {
    # Repair in one mode at one corner alone, as sign-off times it: setup at
    # SS, hold at FF. With the slow corner loaded as well, the port budgets'
    # reference clock arrival is misjudged at the fast corner and port paths
    # stay short (see flow/hold.tcl), so the hold repair guards setup at FF
    # only, and a setup repair at SS follows the hold repairs. The nets that
    # earlier repairs split still name their old loads in the SPEF
    # (STA-1651), which only drops those pins.
    set mode $::env(ECO_MODE)
    set check $::env(ECO_CHECK)
    set stage_corners [expr {$check in {setup slow_hold} ? "ss" : "ff"}]
    source flow/load.tcl
    set ::clock_tree_built 1
    load_stage $::env(ECO_DB) constraints/$mode.sdc
    set block [ord::get_db_block]
    estimate_parasitics -placement
    suppress_message STA 1651
    foreach corner $stage_corners {
      read_spef -corner $corner $::env(ECO_SPEF)
    }

    # Nets that earlier repairs made or split
    # The SPEF leaves them with their pin loads alone, so each gets its
    # placement estimate again. Without it, a delay cell that an earlier
    # repair put on a 60 um port net read 98 ps at SS instead of 214 (run r07).
    set estimated {}
    foreach file $::env(ECO_PREVIOUS) {
      set in [open $file]
      set edits [read $in]
      close $in
      foreach name [dict get $edits nets] {
        dict set estimated $name 1
      }
      foreach record [dict get $edits pins] {
        dict set estimated [lindex $record 2] 1
      }
    }
    foreach name [dict keys $estimated] {
      est::estimate_parasitic_net [get_nets $name]
    }
    puts "Nets estimated again: [dict size $estimated]"

    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set old_nets {}
    foreach net [$block getNets] {
      dict set old_nets [$net getName] 1
    }

    # Setup is repaired by sizing alone. A pin swap or a removed buffer
    # would change cells that the replay below does not record. The global
    # route is opened first: without it, the first cell swap on the routed
    # database crashes in the router's net callback (signal 11 in
    # addDirtyNet). Only the edits leave this session.
    if {$check eq "setup"} {
      global_route -start_incremental
      repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -verbose
      puts [format "Setup repair in %s: worst setup slack %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    }

    # A single call leaves the hardest endpoints short (RSZ-0064) and a
    # second one takes them further, so it runs until the margin is met or a
    # call gains nothing.
    if {$check in {hold slow_hold}} {
      set guard [expr {$check eq "hold" ? $eco_setup_guard : $eco_setup_margin}]
      set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
      for {set call 1} {$call <= 4 && $worst < $eco_hold_margin} {incr call} {
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $guard -verbose
        set previous $worst
        set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "Hold repair call %d in %s: worst hold slack %.1f ps" $call $mode $worst]
        if {$worst <= $previous} break
      }
    }

    # Edits: new cells with their places, new nets with every pin on them,
    # and cells of another size
    set instances {}
    set nets {}
    set pins {}
    set ports {}
    set resized {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $masters $name]} {
        lappend instances [list $name $master {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [list $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
          }
        }
      } elseif {[dict get $masters $name] ne $master} {
        lappend resized [list $name $master]
      }
    }
    foreach net [$block getNets] {
      if {[dict exists $old_nets [$net getName]]} continue
      lappend nets [$net getName]
      foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
      }
      foreach bterm [$net getBTerms] {
        lappend ports [list [$bterm getName] [$net getName]]
      }
    }
    set file [open $::env(ECO_EDITS) w]
    puts $file [list instances $instances nets $nets pins [lsort -unique $pins] ports $ports resized $resized]
    close $file

    write_db $::env(ECO_RESULT)
    exit
  }
}

# Child sessions, at most four threads at a time. Each entry is a name, a
# thread count and the environment of the session.
proc run_sessions {sessions} {
  global out
  file mkdir $out/logs
  set running {}
  set busy 0
  foreach session $sessions {
    lassign $session name threads settings
    while {$busy + $threads > 4} {
      lassign [lindex $running 0] done channel used
      set running [lrange $running 1 end]
      incr busy -$used
      if {[catch {close $channel}]} {
        error "child session $done failed, see $out/logs/$done.log"
      }
    }
    dict for {key value} $settings {
      set ::env($key) $value
    }
    set channel [open "|openroad -no_init -no_splash -threads $threads -exit flow/eco.tcl >& $out/logs/$name.log" w]
    dict for {key value} $settings {
      unset ::env($key)
    }
    lappend running [list $name $channel $threads]
    incr busy $threads
  }
  foreach entry $running {
    lassign $entry done channel
    if {[catch {close $channel}]} {
      error "child session $done failed, see $out/logs/$done.log"
    }
  }
}

# Extraction and sign-off timing of one database, as {mode corner result}
proc time_layout {database name corners} {
  global out modes
  run_sessions [list [list extract_$name 1 [list ECO_STEP extract ECO_DB $database ECO_SPEF $out/$name.spef]]]
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      set settings [list ECO_STEP timing ECO_MODE $mode ECO_CORNER $corner ECO_DB $database \
        ECO_SPEF $out/$name.spef ECO_RESULT $out/timing/${name}_${mode}_$corner.txt]
      lappend sessions [list timing_${name}_${mode}_$corner 1 $settings]
    }
  }
  file mkdir $out/timing
  run_sessions $sessions
  set results {}
  foreach mode $modes {
    foreach corner $corners {
      set in [open $out/timing/${name}_${mode}_$corner.txt]
      dict set results $mode $corner [read $in]
      close $in
    }
  }
  return $results
}

set started [clock seconds]
file delete -force $out/kit $out/timing
file mkdir $out $eco_reports

# Timing of the routed layout. TT is left out here to save a round of
# sessions, the verdict at the end covers it.
set before [time_layout [file normalize $build/route/5_route.odb] route {ss ff}]

# Hold repair in every mode, setup repair at SS in every mode, hold repair
# again for what the sizing took back, and a hold repair at SS, each on the
# previous repair's database. The last round is for links whose clocks
# differ by more at SS than at FF: with the spine's padded west taps, three
# scan links in coarse power missed hold by up to 17.4 ps at SS after the
# tree of run r09, and met it at FF. The delay cells stay barred: one HB4
# that the hold repair put on the 60 um net of sample_pixel_start took 170 ps
# at SS and left setup at -59.9 ps (run r07), where buffers of the same hold
# delay take about 40.
set repairs {}
foreach check {hold setup hold slow_hold} {
  foreach mode $modes {
    lappend repairs [list [llength $repairs] $check $mode]
  }
}
set database [file normalize $build/route/5_route.odb]
set previous {}
foreach repair $repairs {
  lassign $repair index check mode
  set name ${index}_${check}_$mode
  set settings [list ECO_STEP repair ECO_CHECK $check ECO_MODE $mode ECO_DB $database ECO_SPEF $out/route.spef \
    ECO_RESULT $out/$name.odb ECO_EDITS $out/$name.tcl ECO_PREVIOUS $previous]
  run_sessions [list [list $name 4 $settings]]
  set database $out/$name.odb
  lappend previous $out/$name.tcl
}

# Routed database
set stage_corners {ss ff}
source flow/load.tcl
set_thread_count $route_threads
set ::clock_tree_built 1
load_stage $build/route/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Layer adjustments of the route stage, since the global route is rebuilt here
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# Registers far from their clock driver. The clock ports and the scan-enable
# tree are built before routing.
set electrical_names {}
foreach inst [$block getInsts] {
  dict set electrical_names [$inst getName] 1
}
source flow/electrical.tcl
set ::eco_touched_nets [lmap net [electrical::far_registers] {$net getName}]

# Replay of the repairs
set added {}
set touched {}
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $electrical_names [$inst getName]]} {
    lappend added $inst
  }
}
foreach name $::eco_touched_nets {
  lappend touched [$block findNet $name]
}
set resizes {}
foreach repair $repairs {
  lassign $repair index check mode
  set in [open $out/${index}_${check}_$mode.tcl]
  set edits [read $in]
  close $in
  dict set buffers "$check $mode" [expr {[llength [dict get $edits instances]] + \
    ([dict exists $buffers "$check $mode"] ? [dict get $buffers "$check $mode"] : 0)}]
  dict set resizes "$check $mode" [expr {[llength [dict get $edits resized]] + \
    ([dict exists $resizes "$check $mode"] ? [dict get $resizes "$check $mode"] : 0)}]
  foreach record [dict get $edits instances] {
    lassign $record name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  foreach name [dict get $edits nets] {
    odb::dbNet_create $block $name
  }
  foreach record [dict get $edits pins] {
    lassign $record inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $net_name]
    set old_net [$iterm getNet]
    if {$old_net ne $net} {
      if {$old_net ne "NULL"} {
        lappend touched $old_net
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend touched $net
  }
  foreach record [dict get $edits ports] {
    lassign $record port net_name
    set bterm [$block findBTerm $port]
    lappend touched [$bterm getNet]
    $bterm disconnect
    $bterm connect [$block findNet $net_name]
  }
  foreach record [dict get $edits resized] {
    lassign $record name master
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $master]
    lappend added $inst
  }
}
global_connect

# Legalize the new and resized cells only. Two free sites on either side of
# each keep its pins apart from the routed neighbours' access: with one, run
# r04 left two neighbours' pins without access (DRT-1231).
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 2 -right 2
set status {}
foreach inst [$block getInsts] {
  dict set status $inst [$inst getPlacementStatus]
}
foreach inst $added {
  dict unset status $inst
}
dict for {inst placement} $status {
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

# Wires of every net whose pins changed or moved
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
}
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend rerouted [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_reports/eco_congestion.rpt

# Detailed route
# On the routed block the router stopped on pins without access (DRT-1231) on
# nets that were not touched, once it ripped up their wires (runs r04 and
# r06). Every signal wire is therefore removed and the block is routed again
# from the guides of the global route above, as the route stage routes it.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $eco_reports/eco_drc.rpt -verbose 1
write_db $out/5_eco.odb

set markers [count_router_markers $eco_reports/eco_drc.rpt $eco_reports/eco_drc_count.txt]

# Record of the stage. The repaired layout is timed in every mode at every
# corner by the final stage, on its own extraction, and judged by sign-off.
set file [open $eco_reports/eco_timing.txt w]
puts $file "Routed layout before the ECO, every mode and corner timed alone on extracted parasitics, ps"
puts $file ""
puts $file [format "%-12s %-6s %14s %14s" mode corner setup hold]
foreach mode $modes {
  foreach corner {ss ff} {
    set row [list $mode [string toupper $corner]]
    foreach check {setup hold} {
      set slack [dict get $before $mode $corner ${check}_slack]
      set failing [dict get $before $mode $corner ${check}_failing]
      lappend row [expr {$slack > 1e6 ? "none" : [format "%.1f (%d)" $slack $failing]}]
    }
    puts $file [format "%-12s %-6s %14s %14s" {*}$row]
  }
}
puts $file ""
puts $file "Worst slack, with the number of failing endpoints in parentheses."
puts $file "Cells added: [join [lmap {repair count} $buffers {expr {"$repair $count"}}] {, }]"
puts $file "Cells resized: [join [lmap {repair count} $resizes {expr {"$repair $count"}}] {, }]"
puts $file "Nets with changed pins: [llength $rerouted], every signal net routed again, violations left: $markers"
puts $file "Run time: [expr {([clock seconds] - $started + 30) / 60}] min"
close $file
puts "ECO: [join [lmap {repair count} $buffers {expr {"$repair $count"}}] {, }] cells added, $markers routing violations left"

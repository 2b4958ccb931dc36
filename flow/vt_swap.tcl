# ECO by threshold swap on the routed database: hold and slew
#
# The ECO stage repairs hold to a margin of 8 ps and then routes the whole
# block again, which moves every hold slack and slew by a little. In run r10
# sign-off then found two SRAM write-data pins at -1.2 and -0.6 ps of hold at
# FF, one scan input at -1.0 ps at SS in scan_shift, and three signal nets up
# to 12.6 ps over the 320 ps slew limit. This stage mends such misses without
# touching a wire: the three threshold flavours of a cell share their layout
# but for the threshold layers, so a swap changes delays and drive only.
#
# - Hold: each path below the hold margin below, in any mode at any corner,
#   gets its first cell of the low or super-low flavour (the launching
#   register, or for a path from a port the first such cell after it) swapped
#   to the regular flavour, which is slower. The swap is made only if the
#   cell's paths in and out keep the setup guard at SS in every mode.
# - Slew: the driver of each net over its slew limit goes one flavour faster
#   (regular to low, low to super-low), which drives harder. The swap is
#   made only if every hold path through the driver keeps the hold guard.
#
# Each mode at each corner is timed in a session of its own, loaded in
# sign-off's order as the ECO stage's timing step loads it (VT_STEP); cells
# that cannot be swapped are listed in the report. The final stage times the
# result on its own extraction and sign-off judges it.
source flow/setup.tcl
source flow/shared.tcl
source flow/signoff_order.tcl

set step [expr {[info exists ::env(VT_STEP)] ? $::env(VT_STEP) : "stage"}]
set out [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "$build/vt_swap"}]
set modes {long_range short_range scan_shift}

# Margins in ps. At FF, the regular flavour of SDFHx1 gave 10.8 and 10.0 ps
# more clock-to-output than the low flavour on the two write-data paths above
# (timed by hand on r10's first final layout). The guards keep a swap from
# moving a miss to the other check.
set vt_hold_margin 3
set vt_setup_guard 30
set vt_hold_guard 10

# One mode at one corner, in sign-off's order (flow/signoff_order.tcl)
proc load_mode {mode corner} {
  load_signoff_order $::env(VT_DB) $::env(VT_SPEF) $mode $corner
}

# Flip-flops, latches and logic of the kit in a flavour that a swap can slow
proc slower_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base]} {
    return ${base}R
  }
  return ""
}

proc faster_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return [expr {$flavour eq "R" ? "${base}L" : "${base}SL"}]
  }
  return ""
}

switch $step {
  extract {
    extract_signoff $::env(VT_DB) $::env(VT_SPEF)
    exit
  }

  check {
    # One mode at one corner: paths below the hold margin as {cell master
    # slack endpoint startpoint}, with cell "none" where no cell on the path
    # can be slowed; pins over their slew limit as {pin driver master slew
    # limit}.
    load_mode $::env(VT_MODE) $::env(VT_CORNER)
    set hold {}
    foreach path [find_timing_paths -path_delay min -slack_max $vt_hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      set chosen none
      set master none
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
        set lib_cell [get_property $cell ref_name]
        if {[slower_flavour $lib_cell] ne ""} {
          set chosen [get_full_name $cell]
          set master $lib_cell
          break
        }
      }
      lappend hold [list $chosen $master $slack $end $start]
    }

    set report $out/results/slew_$::env(VT_MODE)_$::env(VT_CORNER).rpt
    utl::redirectFileBegin $report
    report_check_types -max_slew -violators -digits 2
    utl::redirectFileEnd
    set slew {}
    set in [open $report]
    foreach line [split [read $in] \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name limit value]} continue
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        lappend slew [list $name none none $value $limit]
        continue
      }
      set cell [get_cells -of_objects $driver]
      lappend slew [list $name [get_full_name $cell] [get_property $cell ref_name] $value $limit]
    }
    close $in

    set file [open $::env(VT_RESULT) w]
    puts $file [list hold $hold slew $slew]
    close $file
    exit
  }

  guard {
    # Worst slack of one check, in one mode at one corner, of the paths
    # through each candidate's outputs and, for a register, into it
    set check $::env(VT_CHECK)
    load_mode $::env(VT_MODE) $::env(VT_CORNER)
    set in [open $::env(VT_CANDIDATES)]
    set candidates [read $in]
    close $in
    set found {}
    foreach name $candidates {
      set cell [get_cells $name]
      set worst 1e30
      # Each search's paths are read before the next search, which frees them
      foreach path [find_timing_paths -path_delay $check -through [get_pins -of_objects $cell -filter "direction == output"] \
                      -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      if {[regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]} {
        foreach path [find_timing_paths -path_delay $check -to $cell -group_path_count 1] {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
      }
      lappend found [list $name $worst]
    }
    set file [open $::env(VT_RESULT) w]
    puts $file $found
    close $file
    exit
  }
}

# Child sessions of this script, three at a time, four threads each
proc run_sessions {sessions} {
  global out
  set running {}
  foreach session $sessions {
    lassign $session name settings
    if {[llength $running] == 3} {
      lassign [lindex $running 0] done channel
      set running [lrange $running 1 end]
      if {[catch {close $channel}]} {
        error "child session $done failed, see $out/logs/$done.log"
      }
    }
    dict for {key value} $settings {
      set ::env($key) $value
    }
    set channel [open "|openroad -no_init -no_splash -threads 4 -exit flow/vt_swap.tcl >& $out/logs/$name.log" w]
    dict for {key value} $settings {
      unset ::env($key)
    }
    lappend running [list $name $channel]
  }
  foreach entry $running {
    lassign $entry done channel
    if {[catch {close $channel}]} {
      error "child session $done failed, see $out/logs/$done.log"
    }
  }
}

proc read_result {file} {
  set in [open $file]
  set value [read $in]
  close $in
  return $value
}

set started [clock seconds]
file delete -force $out
file mkdir $out/logs $out/results $reports
set database [file normalize $build/eco/5_eco.odb]
set spef $out/eco.spef

run_sessions [list [list extract [list VT_STEP extract VT_DB $database VT_SPEF $spef]]]

set sessions {}
foreach mode $modes {
  foreach corner {ss tt ff} {
    lappend sessions [list check_${mode}_$corner [list VT_STEP check VT_MODE $mode VT_CORNER $corner \
      VT_DB $database VT_SPEF $spef VT_RESULT $out/results/check_${mode}_$corner.txt]]
  }
}
run_sessions $sessions

# Short paths and slew over every mode and corner, the worst of each
set short {}
set slow {}
set over {}
set fast {}
foreach mode $modes {
  foreach corner {ss tt ff} {
    set where "$mode [string toupper $corner]"
    set result [read_result $out/results/check_${mode}_$corner.txt]
    foreach entry [dict get $result hold] {
      lassign $entry name master slack end start
      if {![dict exists $short $end] || [lindex [dict get $short $end] 2] > $slack} {
        dict set short $end [list $name $master $slack $start $where]
      }
      if {$name ne "none"} {
        dict set slow $name $master
      }
    }
    foreach entry [dict get $result slew] {
      lassign $entry pin name master value limit
      if {![dict exists $over $pin] || [lindex [dict get $over $pin] 2] < $value} {
        dict set over $pin [list $name $master $value $limit $where]
      }
      if {$name ne "none"} {
        dict set fast $name $master
      }
    }
  }
}

# Guards: setup at SS for the cells to be slowed, hold at SS, TT and FF for
# the cells to be sped up, in every mode
proc guard {cells check corners} {
  global out modes database spef
  set worst {}
  if {[dict size $cells] == 0} {
    return $worst
  }
  set list $out/candidates_$check.txt
  set file [open $list w]
  puts $file [dict keys $cells]
  close $file
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      lappend sessions [list guard_${check}_${mode}_$corner [list VT_STEP guard VT_CHECK $check VT_MODE $mode \
        VT_CORNER $corner VT_DB $database VT_SPEF $spef VT_CANDIDATES $list \
        VT_RESULT $out/results/guard_${check}_${mode}_$corner.txt]]
    }
  }
  run_sessions $sessions
  foreach mode $modes {
    foreach corner $corners {
      foreach entry [read_result $out/results/guard_${check}_${mode}_$corner.txt] {
        lassign $entry name slack
        if {![dict exists $worst $name] || [dict get $worst $name] > $slack} {
          dict set worst $name $slack
        }
      }
    }
  }
  return $worst
}
set setup_guard [guard $slow max ss]
set hold_guard [guard $fast min {ss tt ff}]

# Swaps
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set swaps {}
set reasons {}
proc swap {name master new note} {
  global db block swaps
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # Names with brackets are kept escaped in the database
    set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  set target [$db findMaster $new]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "no instance $name or no master $new in the database"
  }
  $inst swapMaster $target
  lappend swaps [list $name $master $new $note]
}
dict for {name master} $slow {
  set slack [dict get $setup_guard $name]
  if {$slack < $vt_setup_guard} {
    dict set reasons $name [format "hold: setup slack %.1f ps at SS under the %d ps guard" $slack $vt_setup_guard]
    continue
  }
  swap $name $master [slower_flavour $master] [format "hold; setup %.1f ps at SS" $slack]
}
dict for {name master} $fast {
  set hold [dict get $hold_guard $name]
  if {[dict exists $slow $name]} {
    dict set reasons $name "slew: also on a short hold path"
  } elseif {[faster_flavour $master] eq ""} {
    dict set reasons $name "slew: $master has no faster flavour"
  } elseif {$hold < $vt_hold_guard} {
    dict set reasons $name [format "slew: hold slack %.1f ps through it under the %d ps guard" $hold $vt_hold_guard]
  } else {
    swap $name $master [faster_flavour $master] [format "slew; hold %.1f ps through it" $hold]
  }
}
write_db $out/5_vt_swap.odb

set file [open $reports/vt_swap.txt w]
puts $file "ECO by threshold swap on the ECO stage's routed database, ps"
puts $file ""
puts $file "Paths below the $vt_hold_margin ps hold margin, worst over every mode and corner, before the swaps:"
puts $file [format "  %-55s %-45s %8s  %-16s %s" endpoint startpoint slack where "cell to slow"]
dict for {end entry} $short {
  lassign $entry name master slack start where
  puts $file [format "  %-55s %-45s %8.1f  %-16s %s" $end $start $slack $where $name]
}
puts $file "Pins over their slew limit, worst over every mode and corner, before the swaps:"
puts $file [format "  %-40s %8s %8s  %-16s %s" pin slew limit where driver]
dict for {pin entry} $over {
  lassign $entry name master value limit where
  puts $file [format "  %-40s %8.1f %8.1f  %-16s %s" $pin $value $limit $where $name]
}
puts $file "Cells swapped ([llength $swaps]):"
foreach entry $swaps {
  lassign $entry name master new note
  puts $file [format "  %-45s %s -> %s (%s)" $name $master $new $note]
}
puts $file "Cells left alone ([dict size $reasons]):"
dict for {name reason} $reasons {
  puts $file "  $name: $reason"
}
puts $file "Run time: [expr {([clock seconds] - $started + 30) / 60}] min"
close $file
puts "Threshold swaps: [llength $swaps], left alone: [dict size $reasons]"

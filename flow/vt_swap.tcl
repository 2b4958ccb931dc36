# Hold ECO by threshold swap on the routed database
#
# The ECO stage repairs hold to a margin of 8 ps and then routes the whole
# block again, which moves every hold slack by a few ps: in run r10 two SRAM
# write-data pins came out at -1.2 and -0.6 ps at FF. This stage takes each
# path whose hold slack is below the margin below, in any mode at any corner,
# and swaps the register that launches it from the low or super-low threshold
# flavour to the regular flavour of the same cell, which is slower. The three
# flavours of a cell share their layout but for the threshold layers, so the
# wires stay as routed and nothing is routed again. A register is left alone
# when a path from or to it has less setup slack at SS than the guard below,
# and each endpoint left short is listed in the report.
#
# Like the ECO stage, it times each mode at each corner in a session of its
# own (VT_STEP); the final stage times the result on its own extraction and
# sign-off judges it.
source flow/setup.tcl
source flow/shared.tcl

set step [expr {[info exists ::env(VT_STEP)] ? $::env(VT_STEP) : "stage"}]
set out [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "$build/vt_swap"}]
set modes {long_range short_range scan_shift}

# Margins in ps. At FF, the regular flavour of SDFHx1 gave 10.8 and 10.0 ps
# more clock-to-output than the low flavour on the two paths above, and it
# costs setup at SS somewhat more, which the guard covers.
set vt_hold_margin 3
set vt_setup_guard 30

switch $step {
  extract {
    read_db $::env(VT_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(VT_SPEF)
    exit
  }

  hold {
    # Paths below the hold margin in one mode at one corner, as
    # {register master slack endpoint}; a path that starts at a port or a
    # macro is listed with the master "none".
    set mode $::env(VT_MODE)
    set stage_corners $::env(VT_CORNER)
    source flow/load.tcl
    set ::clock_tree_built 1
    load_stage $::env(VT_DB) constraints/$mode.sdc
    read_spef $::env(VT_SPEF)
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $vt_hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      set master none
      set name [get_full_name $start]
      # A port start has no cell
      if {![catch {get_cells -of_objects $start} cell] && [llength $cell] == 1} {
        set name [get_full_name $cell]
        set lib_cell [get_property $cell ref_name]
        # Flip-flops and latches of the kit
        if {[regexp {^(DFF|SDF|DHL|DLL)} $lib_cell]} {
          set master $lib_cell
        }
      }
      lappend found [list $name $master $slack $end]
    }
    set file [open $::env(VT_RESULT) w]
    puts $file $found
    close $file
    exit
  }

  setup {
    # Worst setup slack at SS of the paths from and to each candidate
    set mode $::env(VT_MODE)
    set stage_corners ss
    source flow/load.tcl
    set ::clock_tree_built 1
    load_stage $::env(VT_DB) constraints/$mode.sdc
    read_spef $::env(VT_SPEF)
    set in [open $::env(VT_CANDIDATES)]
    set candidates [read $in]
    close $in
    set found {}
    foreach name $candidates {
      set cell [get_cells $name]
      set worst 1e30
      # Each search's paths are read before the next search, which frees them
      foreach side {-from -to} {
        foreach path [find_timing_paths -path_delay max $side $cell -group_path_count 1] {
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
    lappend sessions [list hold_${mode}_$corner [list VT_STEP hold VT_MODE $mode VT_CORNER $corner \
      VT_DB $database VT_SPEF $spef VT_RESULT $out/results/hold_${mode}_$corner.txt]]
  }
}
run_sessions $sessions

# Short paths over every mode and corner, the worst slack of each endpoint
set short {}
set registers {}
foreach mode $modes {
  foreach corner {ss tt ff} {
    foreach entry [read_result $out/results/hold_${mode}_$corner.txt] {
      lassign $entry name master slack end
      set key "$end $name"
      if {![dict exists $short $key] || [lindex [dict get $short $key] 1] > $slack} {
        dict set short $key [list $master $slack "$mode [string toupper $corner]"]
      }
      if {$master ne "none"} {
        dict set registers $name $master
      }
    }
  }
}

# Setup guard at SS in every mode
set file [open $out/candidates.txt w]
puts $file [dict keys $registers]
close $file
set guard {}
if {[dict size $registers] > 0} {
  set sessions {}
  foreach mode $modes {
    lappend sessions [list setup_$mode [list VT_STEP setup VT_MODE $mode VT_DB $database VT_SPEF $spef \
      VT_CANDIDATES $out/candidates.txt VT_RESULT $out/results/setup_$mode.txt]]
  }
  run_sessions $sessions
  foreach mode $modes {
    foreach entry [read_result $out/results/setup_$mode.txt] {
      lassign $entry name slack
      if {![dict exists $guard $name] || [dict get $guard $name] > $slack} {
        dict set guard $name $slack
      }
    }
  }
}

# Swaps
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set swaps {}
set reasons {}
dict for {name master} $registers {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base]} {
    dict set reasons $name "already $master"
    continue
  }
  if {[dict get $guard $name] < $vt_setup_guard} {
    dict set reasons $name [format "setup slack %.1f ps at SS under the %d ps guard" [dict get $guard $name] $vt_setup_guard]
    continue
  }
  set new [$db findMaster ${base}R]
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$new eq "NULL" || $inst eq "NULL"} {
    error "no master ${base}R or no instance $name in the database"
  }
  $inst swapMaster $new
  lappend swaps [list $name $master ${base}R [dict get $guard $name]]
}
write_db $out/5_vt_swap.odb

set file [open $reports/vt_swap.txt w]
puts $file "Hold ECO by threshold swap on the ECO stage's routed database, ps"
puts $file "Paths below the $vt_hold_margin ps hold margin in any mode at any corner, before the swaps:"
puts $file [format "  %-60s %-45s %8s  %s" endpoint startpoint slack where]
dict for {key value} $short {
  lassign $value master slack where
  set end [lindex $key 0]
  set name [lindex $key 1]
  puts $file [format "  %-60s %-45s %8.1f  %s" $end $name $slack $where]
}
puts $file "Registers swapped ([llength $swaps]), with the worst setup slack at SS from or to each:"
foreach swap $swaps {
  lassign $swap name old new slack
  puts $file [format "  %-45s %s -> %s  setup %.1f" $name $old $new $slack]
}
puts $file "Registers left alone ([dict size $reasons]):"
dict for {name reason} $reasons {
  puts $file "  $name: $reason"
}
puts $file "Run time: [expr {([clock seconds] - $started + 30) / 60}] min"
close $file
puts "Threshold swaps: [llength $swaps], left alone: [dict size $reasons]"

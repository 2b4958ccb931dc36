# One timing model read back into OpenSTA: the mode's clock pins and the arcs
# of every timed port
source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set failed 0

proc verdict {passed text} {
  global failed mode
  if {$passed} {
    puts "pass $mode $text"
  } else {
    puts "FAIL $mode $text"
    incr failed
  }
}

# Signal ports by direction, as the database has them
set directions {}
set channel [open $handoff/pin_shapes.csv]
foreach line [lrange [split [read $channel] \n] 1 end] {
  lassign [split $line ,] name direction use
  if {$use eq "SIGNAL"} {
    dict set directions $name [string tolower $direction]
  }
}
close $channel

# Timing models
array set clocks {long_range clk_lr short_range clk_sr scan_shift clk_scan}
set engine_clock $clocks($mode)

# Inputs that the design never reads, as listed in the sign-off configuration
set unread [concat ahb_htrans\[0\] [lmap bit {21 22 23 24 25 26 27 28 29 30 31} {expr {"ahb_hwdata\[$bit\]"}}]]

proc port_names {direction patterns} {
  global unread directions
  set names {}
  dict for {name port_direction} $directions {
    foreach pattern $patterns {
      if {$port_direction eq $direction && [string match $pattern $name] && $name ni $unread} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

if {$mode eq "scan_shift"} {
  set expected [list clk_scan [port_names input scan_in*] [port_names output scan_out*]]
} else {
  set expected [list \
    $engine_clock [port_names input {sample_valid sample_pixel_start sample_data* sample_pixel_id*}] \
      [port_names output sample_ready] \
    clk_fab [port_names input {ahb_* m_axis_*}] [port_names output {ahb_* m_axis_*}]]
}

set name ${design}_${mode}_$corner
set file $handoff/lib/$name.lib
if {![file isfile $file] || [catch {read_liberty $file} message]} {
  puts "FAIL $mode $corner: $file does not load"
  exit 1
}
if {[get_lib_cells -quiet $name/$design] eq ""} {
  puts "FAIL $mode $corner: no cell $design in $file"
  exit 1
}

# Arcs as the timer holds them: clock, port and role
set arcs {}
foreach arc_set [[get_lib_cells $name/$design] timing_arc_sets] {
  set role [$arc_set role]
  if {$role in {setup hold {Reg Clk to Q}}} {
    set role [expr {$role eq "Reg Clk to Q" ? "output" : $role}]
    dict set arcs "[get_name [$arc_set from]] [get_name [$arc_set to]] $role" 1
  }
}

foreach {clock inputs outputs} $expected {
  set pin [get_lib_pins -quiet $name/$design/$clock]
  verdict [expr {$pin ne "" && [get_property $pin is_clock]}] "$corner: $clock is a clock pin"
  set missing {}
  foreach port $inputs {
    foreach role {setup hold} {
      if {![dict exists $arcs "$clock $port $role"]} {
        lappend missing "$port $role"
      }
    }
  }
  foreach port $outputs {
    if {![dict exists $arcs "$clock $port output"]} {
      lappend missing "$port clock to output"
    }
  }
  set count [expr {2 * [llength $inputs] + [llength $outputs]}]
  verdict [expr {$count > 0 && $missing eq {}}] "$corner: $count arcs on $clock[expr {$missing eq {} ? "" : ", missing [llength $missing]: [lrange $missing 0 3]"}]"
}

puts "timing model in OpenSTA, $mode at $corner: $failed failed"
exit [expr {$failed ? 1 : 0}]

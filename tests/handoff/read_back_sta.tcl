# One mode's SDC on the final netlist, read back into OpenSTA. Unmatched names
# in the SDC are warnings here, which run.sh counts.
source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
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

suppress_msg 1212
foreach lib [concat $libs(tt) $macro_libs] {
  read_liberty $lib
}
read_verilog $handoff/$design.v
link_design $design

if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $handoff/$design.spef
  puts "spef read"
}

# SDC: standalone, and no inner name but the clock mux cells (constraints,
# section The clock mux)
set sdc $handoff/sdc/$mode.sdc
if {![file isfile $sdc]} {
  puts "FAIL $mode sdc: no $sdc"
  exit 1
}
set channel [open $sdc]
set text [read $channel]
close $channel
verdict [expr {![regexp -line {^\s*source\s} $text]}] "sdc: sources no other file"
verdict [expr {![regexp {/opt/|build/} $text]}] "sdc: names no tool or build path"
set mux_cells {*clock_mux*u_gate_lr *clock_mux*u_gate_sr *clock_mux*u_gate_scan *clock_mux*u_fab_test_mux}
set inner {}
foreach {match kind names} [regexp -all -inline {get_(cells|pins|nets)\s+(?:-\S+\s+)*\{?([^\]\}]*)} $text] {
  foreach name $names {
    set known 0
    foreach pattern $mux_cells {
      if {$kind eq "cells" && [string match $pattern $name]} {
        set known 1
      }
    }
    if {!$known} {
      lappend inner "$kind $name"
    }
  }
}
verdict [expr {$inner eq {}}] "sdc: inner names [expr {$inner eq {} ? "only the clock mux cells" : [lrange $inner 0 5]}]"
read_sdc $sdc
puts "read $sdc"

puts "read-back in OpenSTA, $mode: $failed failed"
exit [expr {$failed ? 1 : 0}]

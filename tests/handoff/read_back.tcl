# Abstract and either the routed database or one mode's timing models, read
# back into OpenROAD
source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)
set failed 0

proc verdict {passed text} {
  global failed
  if {$passed} {
    puts "pass $text"
  } else {
    puts "FAIL $text"
    incr failed
  }
}

# Abstract
read_lef $tech_lef
read_lef $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro $design in $handoff/$design.lef"
  exit 1
}
verdict [expr {[$master getType] eq "BLOCK"}] "lef: $design is of class [$master getType]"

set die {}
set shapes [open $handoff/pin_shapes.csv]
foreach line [split [read $shapes] \n] {
  if {[regexp {^# die (\S+) (\S+) (\S+) (\S+)} $line -> x_min y_min x_max y_max]} {
    set die [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  }
}
close $shapes
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set size [list [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
verdict [expr {$die ne {} && abs([lindex $size 0] - [lindex $die 0]) < 0.001
  && abs([lindex $size 1] - [lindex $die 1]) < 0.001}] "lef: size $size, die $die"

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  switch [$mterm getSigType] {
    SIGNAL {
      lappend signals [$mterm getName]
      if {$layers ne "M4"} {
        verdict 0 "lef: [$mterm getName] on [expr {$layers eq {} ? "no layer" : $layers}], not M4"
      }
    }
    POWER - GROUND {
      lappend supplies "[$mterm getName] [$mterm getSigType] $layers"
    }
  }
}
verdict [expr {[llength $signals] == 212}] "lef: [llength $signals] signal pins (212 in the interface)"
verdict [expr {[lsort $supplies] eq {{VDD POWER M7} {VSS GROUND M7}}}] "lef: supply pins [lsort $supplies]"

set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
verdict [expr {$missing eq {}}] "lef: obstructions on M1 to M7[expr {$missing eq {} ? "" : ", none on $missing"}]"

# Timing models of one mode, a corner each: each loads, holds the cell alone,
# and has exactly the abstract's signal pins
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    set name ${design}_${mode}_$corner
    set file $handoff/lib/$name.lib
    if {[catch {read_liberty -corner $corner $file} message]} {
      verdict 0 "liberty: $file does not load: $message"
      continue
    }
    set cells [get_lib_cells -quiet $name/*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
      verdict 0 "liberty: $name holds [llength $cells] cells, not $design alone"
      continue
    }
    set names [lmap pin [get_lib_pins $name/$design/*] {get_name $pin}]
    set buses [lsort -unique [lmap pin $names {
      expr {[regexp {^(.*)\[\d+\]$} $pin -> bus] ? $bus : [continue]}
    }]]
    set bits [lsort [lmap pin $names {expr {$pin in $buses ? [continue] : $pin}}]]
    verdict [expr {$bits eq [lsort $signals]}] "liberty: $name has [llength $bits] pins, the abstract [llength $signals]"
  }
  puts "read-back in OpenROAD, $mode: $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Routed database
if {[catch {read_db $handoff/$design.odb} message]} {
  verdict 0 "odb: $handoff/$design.odb does not load: $message"
} else {
  set block [ord::get_db_block]
  verdict [expr {[$block getName] eq $design}] "odb: block [$block getName]"
  set instances 0
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr instances
    }
  }
  set channel [open $::env(CHECK_DIR)/odb_instances.txt w]
  puts $channel $instances
  close $channel
}

puts "read-back in OpenROAD: $failed failed"
exit [expr {$failed ? 1 : 0}]

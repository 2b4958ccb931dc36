# Procedures that more than one stage uses

# Pins cut in halves across their longer side until no part has more than
# limit. A pin without shapes counts at its cell's centre.
proc split_by_place {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_by_place $first $limit] [split_by_place $second $limit]]
}

# Markers in a detailed router's report, counted into a file of their own
proc count_router_markers {report count_file} {
  set markers 0
  if {[file exists $report]} {
    set in [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $in]]
    close $in
  }
  set file [open $count_file w]
  puts $file "Detailed-route violations: $markers"
  close $file
  return $markers
}

# Clock gates as sign-off times them
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held
# at 1, because the condition on its falling arc disables the plain arc. In
# scan_shift that leaves every gated register untimed. Sign-off drops the
# condition, and so does this run-time copy of the kit's sequential views.
proc signoff_view {lib {dir ""}} {
  global build
  if {![string match *_SEQ_*.lib $lib]} {
    return $lib
  }
  if {$dir eq ""} {
    set dir $build/kit
  }
  set copy $dir/[file tail $lib]
  set in [open $lib]
  set text [read $in]
  close $in
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    error "No clock gate condition to drop in $lib"
  }
  file mkdir $dir
  set out [open $copy.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.[pid] $copy
  return $copy
}

# The core as {x0 y0 x1 y1} in um
proc core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
}

# The signal pins' shapes, one line each, for a layout picture
proc list_pins {listing} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $listing "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# Macro placement, by master and index
#
# fakeram pins sit on the macro's west edge in R0, so a pair placed MY then R0
# faces its pins into one shared channel. Every macro stays R0 or MY and flush
# with a core edge.

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macros of one master, in the order of the first index in their names
proc macros_of {master_name expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [$inst getName]
    set index 0
    if {$expected > 1 && ![regexp {\[(\d+)\\?\]} $name -> index]} {
      utl::error FLW 110 "No index in the macro name $name"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != $expected} {
    utl::error FLW 111 "Found [llength $found] $master_name macros, expected $expected"
  }
  set found [lsort -integer -index 0 $found]
  if {[llength [lsort -unique [lmap item $found {lindex $item 0}]]] != $expected} {
    utl::error FLW 112 "Indices of the $master_name macros are not unique"
  }
  return [lmap item $found {lindex $item 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Pixel buffers
# Four pairs fill x = 55 to 235 um on the south edge, and the space that the
# two macros of a pair leave is their pin channel.
set buffers [macros_of fakeram_256x64 8]
set buffer_region {55.0 235.0}
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set pair_pitch [expr {([lindex $buffer_region 1] - [lindex $buffer_region 0]) / 4}]
set buffer_channel [expr {$pair_pitch - 2 * $buffer_width}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {[lindex $buffer_region 0] + $pair * $pair_pitch}]
  place_at [lindex $buffers [expr {2 * $pair}]] $x $core_y0 MY
  place_at [lindex $buffers [expr {2 * $pair + 1}]] [expr {$x + $buffer_width + $buffer_channel}] $core_y0 R0
}

# Coarse power banks: a pair on the north edge in the west region
# No whole number of rows puts a flush 64x21 bank's pins on the M4 tracks, so
# the banks sit the remainder lower, less than one track pitch. Pins off the
# tracks stopped the detailed router at the bank pins.
set banks [macros_of fakeram7_64x21 2]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_x 24.0
set bank_channel 6.0
set pin_box [[lindex [[[[lindex $banks 0] getMaster] findMTerm clk] getMPins] 0] getBBox]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set track [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0]
lassign $track track_origin track_count track_pitch
set track_origin [expr {double($track_origin) / $dbu}]
set track_pitch [expr {double($track_pitch) / $dbu}]
set bank_y [expr {$core_y1 - $bank_height}]
set remainder [expr {fmod($bank_y + $pin_y - $track_origin, $track_pitch)}]
set bank_y [expr {$bank_y - $remainder}]
place_at [lindex $banks 0] $bank_x $bank_y MY
place_at [lindex $banks 1] [expr {$bank_x + $bank_width + $bank_channel}] $bank_y R0

# Twiddle table and detection FIFO on the south edge in the east region, pins
# to the west
set twiddle [macros_of fakeram7_256x34 1]
set fifo [macros_of fakeregfile_128x64 1]
set twiddle_x [expr {[lindex $buffer_region 1] + 12.0}]
place_at $twiddle $twiddle_x $core_y0 R0
set fifo_x [expr {$twiddle_x + [lindex [macro_size $twiddle] 0] + 16.0}]
place_at $fifo $fifo_x $core_y0 R0

# Placement rules
set macros [concat $buffers $banks $twiddle $fifo]
set problems {}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  set edge_gap [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]
  if {$edge_gap > 0.27 * $dbu} {
    lappend problems "$name is [expr {double($edge_gap) / $dbu}] um from the core edge"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
set previous ""
foreach inst $buffers {
  if {$previous ne "" && [[$inst getBBox] xMin] <= [[$previous getBBox] xMin]} {
    lappend problems "[$inst getName] is not east of [$previous getName]"
  }
  set previous $inst
}

set listing [open $reports/macros.txt w]
foreach inst $macros {
  set box [$inst getBBox]
  puts $listing [format "%-22s %-4s %8.3f %8.3f %8.3f %8.3f  %s" [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getName]]
}
foreach problem $problems {
  puts $listing "ILLEGAL: $problem"
}
close $listing
if {[llength $problems]} {
  utl::error FLW 113 "Illegal macro placement: [join $problems {; }]"
}

# Scan flops and chains, by odb edits
#
# ASAP7 has one scan flop family, SDFH, with QN only and no asynchronous
# reset. Its QN is the inverse of the D or SI that was taken, exactly as in the
# DFFHQN that it replaces, so D, CLK and QN move across unchanged. Each chain
# links QN to the next SI, so the shifted data inverts at every flop.

proc scan_read_exclusions {file} {
  set patterns {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    lappend patterns $line
  }
  close $in
  return $patterns
}

proc scan_excluded {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

proc scan_is_flop {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc scan_swap {exclude_file report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set patterns [scan_read_exclusions $exclude_file]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set swapped 0
  set kept {}
  set unscannable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![scan_is_flop $master]} continue
    set name [$inst getName]

    set pattern [scan_excluded $name $patterns]
    if {$pattern ne ""} {
      lappend kept [list $name [$master getName] "matches $pattern"]
      continue
    }

    # Port flops that clear asynchronously have no scan twin in the kit.
    if {[string match DFFASRHQN* [$master getName]]} {
      lappend kept [list $name [$master getName] "asynchronous clear"]
      continue
    }

    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      lappend unscannable [list $name [$master getName]]
      continue
    }

    # A fresh instance takes the connections, then the old name.
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {[$inst isPlaced]} {
      $scan_inst setLocation {*}[$inst getLocation]
      $scan_inst setOrient [$inst getOrient]
      $scan_inst setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }

  set out [open $report_file w]
  puts $out "Scan flops: $swapped"
  puts $out "Kept out of scan: [llength $kept]"
  foreach flop [lsort -index 0 $kept] {
    puts $out [format "  %-60s %-26s %s" {*}$flop]
  }
  foreach flop $unscannable {
    puts $out [format "  %-60s %-26s %s" {*}$flop "no scan twin, not excluded"]
  }
  close $out

  if {[llength $unscannable]} {
    utl::error FLW 101 "[llength $unscannable] flops have no scan twin and are not excluded (see $report_file)"
  }
  utl::info FLW 102 "Swapped $swapped flops to scan flops, kept [llength $kept] out"
  return $swapped
}

# The clock ports that reach a clock pin, through buffers, inverters, clock
# gates and the clock muxes. Flops and latches stop the search. Engine flops
# see clk_lr, clk_sr and clk_scan, fabric flops clk_fab and clk_scan.
proc scan_clock_sources {net} {
  global scan_source_cache
  if {[info exists scan_source_cache($net)]} {
    return $scan_source_cache($net)
  }
  set scan_source_cache($net) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk_lr clk_sr clk_fab clk_scan}} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[scan_is_flop $master]} continue
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      set input_net [$input getNet]
      if {$input_net ne "NULL"} {
        lappend sources {*}[scan_clock_sources $input_net]
      }
    }
  }
  set scan_source_cache($net) [lsort -unique $sources]
  return $scan_source_cache($net)
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over a band: eastward on the first strip, back west on the
# next, so that both ends of the chain lie at the west edge, near the pins.
proc scan_serpentine {flops strip_height} {
  set by_y [lsort -integer -index 2 $flops]
  set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  set strips [expr {max(2, 2 * round($height / (2.0 * $strip_height)))}]
  set count [llength $by_y]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set part [lsort -integer -index 1 [lrange $by_y $first $last]]
    if {$strip % 2} {
      set part [lreverse $part]
    }
    lappend order {*}$part
  }
  return $order
}

# Remove a net that drives nothing any more, with its drivers and what fed only them
proc scan_drop_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      scan_drop_dangling $input
    }
  }
}

# A buffer for each run of loads along the chains, the lowest level of the
# enable's tree. The timing-driven placement repairs a net of 15,000 loads
# only very slowly. Buffers and nets get distinct names, because a netlist in
# which a wire and a cell share a name is rejected by Yosys.
proc scan_enable_level {net iterms group level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set drivers {}
  for {set first 0} {$first < [llength $iterms]} {incr first $group} {
    set loads [lrange $iterms $first [expr {$first + $group - 1}]]
    set index [llength $drivers]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set buffer_net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [scan_center [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}

proc scan_stitch {engine_chains report_file} {
  global scan_source_cache
  array unset scan_source_cache
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Scan flops by clock domain
  set engine {}
  set fabric {}
  set unknown {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set sources [scan_clock_sources [[$inst findITerm CLK] getNet]]
    lassign [scan_center $inst] x y
    set flop [list $inst $x $y]
    if {$sources eq {clk_fab clk_scan}} {
      lappend fabric $flop
    } elseif {$sources eq {clk_lr clk_scan clk_sr}} {
      lappend engine $flop
    } else {
      lappend unknown "[$inst getName] ($sources)"
    }
  }
  if {[llength $unknown]} {
    utl::error FLW 103 "Scan flops with no single functional clock: [lrange $unknown 0 9]"
  }

  # Engine chains are bands of equal count from south to north, the fabric
  # chain is one band of its own.
  set engine [lsort -integer -index 2 $engine]
  set count [llength $engine]
  set strip_height [expr {6 * $dbu}]
  set chains {}
  for {set chain 0} {$chain < $engine_chains} {incr chain} {
    set first [expr {$chain * $count / $engine_chains}]
    set last [expr {($chain + 1) * $count / $engine_chains - 1}]
    lappend chains [scan_serpentine [lrange $engine $first $last] $strip_height]
  }
  lappend chains [scan_serpentine $fabric $strip_height]

  set out [open $report_file w]
  puts $out "Chains link QN to SI, so the shifted data inverts at every flop."
  puts $out [format "%-6s %7s %10s  %s" chain flops wire_um "first / last flop"]
  set index 0
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set previous {}
    foreach flop $chain {
      lassign $flop inst x y
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {[llength $previous]} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }

    # The RTL ties scan_out low: drop the tie and drive the port from the chain.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $net
    scan_drop_dangling $old_net

    puts $out [format "%-6d %7d %10.0f  %s / %s" $index [llength $chain] [expr {double($length) / $dbu}] \
      [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
    incr index
  }
  puts $out ""
  set index 0
  foreach chain $chains {
    puts $out "chain $index: scan_in\[$index\]"
    foreach flop $chain {
      puts $out "  [[lindex $flop 0] getName]"
    }
    puts $out "  scan_out\[$index\]"
    incr index
  }
  close $out

  set enable [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach chain $chains {
    foreach flop $chain {
      lappend loads [[lindex $flop 0] findITerm SE]
    }
  }
  scan_enable_level $enable $loads 24 0

  utl::info FLW 104 "Stitched [llength $chains] chains: [lmap chain $chains {llength $chain}] flops"
}

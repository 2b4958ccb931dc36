# Clock port buffers, far clock sinks and the scan enable tree, as netlist
# edits on a placed database; each proc returns the nets it touched

namespace eval electrical {
  variable clock_ports {clk_lr clk_sr clk_scan clk_fab}
  variable port_master BUFx12f_ASAP7_75t_SL
  variable sink_master BUFx4f_ASAP7_75t_SL
  variable spine_master BUFx12f_ASAP7_75t_R
  variable leaf_master BUFx6f_ASAP7_75t_R
  variable leaf_loads 16
  variable group_loads 16
  variable columns 8
  variable far_distance 100.0
  variable scan_spread 80.0
}

proc electrical::micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc electrical::center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc electrical::centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [center $iterm] item_x item_y
    set x [expr {$x + $item_x}]
    set y [expr {$y + $item_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Width plus height of the box around the pins
proc electrical::spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc electrical::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc electrical::is_register {iterm} {
  return [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
}

proc electrical::is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

# A placed buffer on input_net, driving a new net named after it. A wire and a
# cell of one name are rejected by Yosys, hence the suffix.
proc electrical::new_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 170 "Instance $name exists already"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType [$input_net getSigType]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc electrical::move_loads {iterms net} {
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc electrical::port_y {port} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
}

# Clock ports
# A clock port that meets more than one pin gets a buffer right at the port,
# which takes over every pin, so the mux gates beside the pins see a strong
# SLVT edge. The mux's own registers lie some 25 um in from the pins, and that
# wire alone slows their edge past the typical limit, so they get a small
# buffer of their own beside them.
proc electrical::port_buffers {} {
  variable clock_ports
  variable port_master
  variable sink_master
  set block [ord::get_db_block]
  set core_x0 [lindex [core_box] 0]
  set touched {}
  foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    set loads [loads $net]
    if {[llength $loads] < 2} continue
    set buffer [new_buffer clock_port_$port $port_master $core_x0 [port_y $port] $net]
    set buffer_net [[$buffer findITerm Y] getNet]
    move_loads $loads $buffer_net
    lappend touched $net $buffer_net

    set registers {}
    foreach iterm $loads {
      if {[is_register $iterm]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      set local [new_buffer clock_registers_$port $sink_master {*}[centroid $registers] $buffer_net]
      move_loads $registers [[$local findITerm Y] getNet]
      lappend touched [[$local findITerm Y] getNet]
    }
    utl::info FLW 171 "$port reaches [llength $loads] pins through [$buffer getName], [llength $registers] registers among them"
  }
  return $touched
}

# Registers far from their clock driver
# The tree builder can leave registers on a net of its upper levels, at the
# end of a long wire (u_selected_sync in clk_fab, 137 um away, where no other
# register is more than 60 um from its driver). They get small clock buffers
# beside them, in groups by place, a level like the leaf buffers of their tree.
proc electrical::far_registers {} {
  variable sink_master
  variable far_distance
  variable group_loads
  set block [ord::get_db_block]
  set touched {}
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [center $driver] driver_x driver_y
    set far {}
    foreach iterm [loads $net] {
      if {![is_register $iterm]} continue
      lassign [center $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue
    foreach group [split_by_place $far $group_loads] {
      set buffer [new_buffer clock_sink_$index $sink_master {*}[centroid $group] $net]
      move_loads $group [[$buffer findITerm Y] getNet]
      lappend touched [[$buffer findITerm Y] getNet]
      incr index
    }
    utl::info FLW 172 "[llength $far] registers on [$net getName] more than $far_distance um from its driver get $index buffers in all"
    lappend touched $net
  }
  return $touched
}

# Scan enable
# The scan stitch buffered the enable in chain order, so the nets of its upper
# level cross the strip, and so does the port net. Every buffer of the enable
# whose loads spread wider than scan_spread goes. Its loads and the clock
# gates' test enables are grouped by place under leaf buffers, which hang on a
# chain of spine buffers, one a column, fed by a buffer at the port. The
# enable is held constant in every mode, so only its slew matters, not the
# depth of the chain.

# Loads below net that lose their driver, as {pins buffers_removed}
proc electrical::dissolve {net} {
  variable scan_spread
  set freed {}
  set removed 0
  foreach iterm [loads $net] {
    if {![is_buffer $iterm]} continue
    set inst [$iterm getInst]
    set output [[$inst findITerm Y] getNet]
    set wide [expr {[spread [loads $output]] > $scan_spread}]
    lassign [dissolve $output] below count
    lappend freed {*}$below
    incr removed $count
    if {$wide} {
      foreach load [loads $output] {
        $load disconnect
        lappend freed $load
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return [list $freed $removed]
}

proc electrical::scan_enable_tree {} {
  variable port_master
  variable spine_master
  variable leaf_master
  variable leaf_loads
  variable columns
  set block [ord::get_db_block]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set column_width [expr {($core_x1 - $core_x0) / $columns}]
  set middle_y [expr {($core_y0 + $core_y1) / 2}]

  set port_net [[$block findBTerm scan_en] getNet]
  lassign [dissolve $port_net] loads removed
  foreach iterm [loads $port_net] {
    $iterm disconnect
    lappend loads $iterm
  }

  # Loads by column and half of the strip
  foreach iterm $loads {
    lassign [center $iterm] x y
    set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $column_width)))}]
    set row [expr {$y < $middle_y ? 0 : 1}]
    lappend part($column,$row) $iterm
  }

  set port [new_buffer scan_enable_port $port_master $core_x0 [port_y scan_en] $port_net]
  set net [[$port findITerm Y] getNet]
  set touched [list $port_net $net]
  set spines 0
  set leaves 0
  for {set column 0} {$column < $columns} {incr column} {
    set groups {}
    foreach row {0 1} {
      if {[info exists part($column,$row)]} {
        lappend groups {*}[split_by_place $part($column,$row) $leaf_loads]
      }
    }
    if {![llength $groups]} continue
    set points [lmap group $groups {centroid $group}]
    set ys [lmap point $points {lindex $point 1}]
    set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set spine [new_buffer scan_enable_spine_$column $spine_master [expr {$core_x0 + ($column + 0.5) * $column_width}] $spine_y $net]
    set net [[$spine findITerm Y] getNet]
    lappend touched $net
    incr spines
    foreach group $groups point $points {
      set leaf [new_buffer scan_enable_leaf_$leaves $leaf_master {*}$point $net]
      move_loads $group [[$leaf findITerm Y] getNet]
      lappend touched [[$leaf findITerm Y] getNet]
      incr leaves
    }
  }
  utl::info FLW 173 "scan_en reaches [llength $loads] pins through a port buffer, $spines spine and $leaves leaf buffers, in place of $removed buffers"
  return $touched
}

# Scan-enable leaves again, on the final placement
# The tree is built on the coarse placement, and the placement after it moves
# its loads apart: in run r06 two leaves each drove loads over about 300 um
# and a lower buffer over 210 um (0.416 ns of slew at SS). Lower buffers
# whose loads now spread wider than scan_spread go, and every pin below the
# leaves is grouped by place again under new leaves, each fed by the nearest
# spine.
proc electrical::scan_enable_leaves {} {
  variable leaf_master
  variable leaf_loads
  variable scan_spread
  set block [ord::get_db_block]
  set leaves {}
  set spines {}
  foreach inst [$block getInsts] {
    switch -glob -- [$inst getName] {
      scan_enable_leaf_* { lappend leaves $inst }
      scan_enable_spine_* { lappend spines $inst }
    }
  }

  set pool {}
  set removed 0
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    foreach iterm [loads $net] {
      $iterm disconnect
      set inst [$iterm getInst]
      if {[is_buffer $iterm] && [string match scan_enable_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        set below [loads $output]
        if {[spread $below] > $scan_spread} {
          foreach load $below {
            $load disconnect
            lappend pool $load
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          incr removed
          continue
        }
      }
      lappend pool $iterm
    }
    [$leaf findITerm A] disconnect
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }

  set touched {}
  set index 0
  foreach group [split_by_place $pool $leaf_loads] {
    lassign [centroid $group] x y
    set nearest ""
    foreach spine $spines {
      lassign [center [$spine findITerm Y]] spine_x spine_y
      set distance [expr {abs($spine_x - $x) + abs($spine_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $spine
        set nearest_distance $distance
      }
    }
    set spine_net [[$nearest findITerm Y] getNet]
    set leaf [new_buffer scan_enable_leaf_$index $leaf_master $x $y $spine_net]
    move_loads $group [[$leaf findITerm Y] getNet]
    lappend touched $spine_net [[$leaf findITerm Y] getNet]
    incr index
  }
  set widest 0.0
  foreach net [lsort -unique $touched] {
    set widest [expr {max($widest, [spread [concat [loads $net] [list [output_of $net]]]])}]
  }
  utl::info FLW 174 [format "scan_en: %d pins regrouped under %d leaves in place of %d, %d lower buffers removed, widest net %.1f um" \
    [llength $pool] $index [llength $leaves] $removed $widest]
  return [lsort -unique $touched]
}

proc electrical::output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 175 "[$net getName] has no driver"
}

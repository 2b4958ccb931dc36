# Clock tree: the clk_eng mux at the west pins, a spine along the strip with
# a drop to the taps of each region, the clock gates as taps beside them, local
# trees, and padding of the shallow taps; then timing repair with the tree in place
set stage_corners {ss ff}
source flow/load.tcl
source flow/shared.tcl

set out $build/cts
file mkdir $out $reports
load_stage $build/place/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc db_inst {pattern} {
  return [sta::sta_to_db_inst [get_cells $pattern]]
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_cell {inst x y} {
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A placed buffer on input_net. Its output net is named apart from it, since
# a netlist in which a wire and a cell share a name is rejected by Yosys.
proc new_buffer {name master x y input_net} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_cell $inst $x $y
  return $inst
}

# Clock mux
# The RTL instantiates the mux's kit cells as RVT x2. They become strong SLVT
# cells and sit beside the clock pins, so that the pins reach the mux output
# through two cells and no buffer. The OR is the cell that the lr gate drives.
# Each gate takes its clock from the port itself, ahead of the port buffer
# that global placement put in, which is left to the mux's own registers:
# the port's driver carries the gate's clock pin beside the buffer's input
# easily, and the buffer was about 12 ps of the insertion at SS.
set mux_gates [list $mux_gate_lr $mux_gate_sr $mux_gate_scan]
foreach iterm [[[[db_inst $mux_gate_lr] findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set mux_or [$iterm getInst]
  }
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1

foreach pattern $mux_gates port {clk_lr clk_sr clk_scan} {
  set inst [db_inst $pattern]
  $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  set port_net [[$block findBTerm $port] getNet]
  if {[[$inst findITerm CLK] getNet] ne $port_net} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $port_net
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  place_cell $inst [expr {$core_x0 + 1.0}] $pin_y
}
$mux_or swapMaster [$db findMaster OR3x4_ASAP7_75t_SL]
set mux_y [expr {double([lindex [[db_inst $mux_gate_lr] getLocation] 1] + [lindex [[db_inst $mux_gate_sr] getLocation] 1]) / 2 / $dbu}]
place_cell $mux_or [expr {$core_x0 + 3.0}] $mux_y
set fab_mux [db_inst $fab_test_mux]
$fab_mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]

# clk_fab gets a root buffer beside its test mux, and repeaters from there to
# the middle of its registers at the east end, where its tree starts. A tree
# root far from its sinks is copied by the tree builder, which leaves the
# copy's net without a tree.
source flow/electrical.tcl
set fab_root_net [[output_iterm $fab_mux] getNet]
set fab_sinks {}
foreach iterm [$fab_root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend fab_sinks $iterm
  }
}
lassign [$fab_mux getLocation] fab_x fab_y
set fab_x [expr {double($fab_x) / $dbu + 1.0}]
set fab_y [expr {double($fab_y) / $dbu}]
set fab_root [new_buffer clock_fab_root $clock_root_buffer $fab_x $fab_y $fab_root_net]
lassign [electrical::centroid $fab_sinks] sink_x sink_y
set fab_hop 100.0
set hops [expr {int(ceil((abs($sink_x - $fab_x) + abs($sink_y - $fab_y)) / $fab_hop))}]
set fab_tree_net [[$fab_root findITerm Y] getNet]
for {set hop 1} {$hop <= $hops} {incr hop} {
  set x [expr {$fab_x + ($sink_x - $fab_x) * $hop / $hops}]
  set y [expr {$fab_y + ($sink_y - $fab_y) * $hop / $hops}]
  set repeater [new_buffer clock_fab_$hop $clock_root_buffer $x $y $fab_tree_net]
  set fab_tree_net [[$repeater findITerm Y] getNet]
}
foreach iterm $fab_sinks {
  $iterm disconnect
  $iterm connect $fab_tree_net
}

# Every other clock gate in SLVT too
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG(x\d+)_ASAP7_75t_[RL]$} $master -> size]} {
    $inst swapMaster [$db findMaster ICG${size}_ASAP7_75t_SL]
  }
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops, so their pins wait and join the nearest register
# leaf afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    set flops {}
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        lappend flops [$other getInst]
      }
    }
    if {![llength $flops]} {
      utl::error FLW 150 "No flop shares the clock of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend sram_clocks [list $iterm $flops]
    $iterm disconnect
  }
}

# Tap regions
# The core is cut into tap_columns by two rows. Every clk_eng sink goes to a
# tap of its region: flops through a tap buffer, and gated flops through a
# copy of their gate in that region, so that the gate is a tree level as deep
# as the tap buffer beside it.
set tap_columns 8
set column_width [expr {($core_x1 - $core_x0) / $tap_columns}]
set row_height [expr {($core_y1 - $core_y0) / 2}]

proc region_of {iterm} {
  global core_x0 core_y0 column_width row_height tap_columns dbu
  lassign [$iterm getAvgXY] found x y
  set column [expr {min($tap_columns - 1, max(0, int((double($x) / $dbu - $core_x0) / $column_width)))}]
  set row [expr {min(1, max(0, int((double($y) / $dbu - $core_y0) / $row_height)))}]
  return [expr {$row * $tap_columns + $column}]
}

set clk_eng [[output_iterm $mux_or] getNet]
set gates {}
set direct {}
foreach iterm [$clk_eng getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend direct $iterm
  }
}

# Sinks of each region: ungated ones, and gated ones by gate
foreach iterm $direct {
  lappend region_sinks([region_of $iterm]) $iterm
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend gated_sinks($gate,[region_of $iterm]) $iterm
  }
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found item_x item_y
    set x [expr {$x + $item_x}]
    set y [expr {$y + $item_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {$y / $count / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Tap points of each region
for {set column 0} {$column < $tap_columns} {incr column} {
  foreach row {0 1} {
    set region [expr {$row * $tap_columns + $column}]
    set loads {}
    if {[info exists region_sinks($region)]} {
      set loads $region_sinks($region)
    }
    foreach gate $gates {
      if {[info exists gated_sinks($gate,$region)]} {
        lappend loads {*}$gated_sinks($gate,$region)
      }
    }
    if {[llength $loads]} {
      set tap_point($region) [centroid $loads]
    }
  }
}

# Trunk
# Repeaters about 100 um apart carry clk_eng east from the mux along the
# middle of the strip. A drop buffer on the spine at the centre of each
# column takes it off to the taps and gates of one row of that column. A drop
# placed among its loads hangs its input wire on the spine instead, which
# made the spine 30% slower. The east columns are the latest, four repeaters
# and a drop from the mux. The west columns are earlier by their share of the
# spine, which the padding of their taps takes up within the skew budget, so
# no pad is needed on the latest path. The trunk nets take a wide rule, the
# first wide entry of each layer's width table at the wide-wire spacing.
set repeater_master BUFx16f_ASAP7_75t_SL
set drop_master BUFx24_ASAP7_75t_SL
set tap_master BUFx24_ASAP7_75t_SL
set trunk_y [expr {($core_y0 + $core_y1) / 2 + 10.0}]
set strip_width [expr {$core_x1 - $core_x0}]
set repeater_pitch 100.0
set trunk_nets {}

set net $clk_eng
set repeater_x {}
for {set x [expr {$core_x0 + 5.0}]} {$x < $core_x1 - $column_width} {set x [expr {$x + $repeater_pitch}]} {
  set node [llength $repeater_x]
  set y [expr {$node == 0 ? $mux_y : $trunk_y}]
  set buffer [new_buffer clock_spine_$node $repeater_master $x $y $net]
  set net [[$buffer findITerm Y] getNet]
  lappend trunk_nets $net
  lappend repeater_x $x
  set spine_net($node) $net
}

for {set column 0} {$column < $tap_columns} {incr column} {
  set x [expr {$core_x0 + ($column + 0.5) * $column_width}]
  set segment 0
  foreach start $repeater_x node [lsearch -all $repeater_x *] {
    if {$start <= $x} {
      set segment $node
    }
  }
  foreach row {0 1} {
    set region [expr {$row * $tap_columns + $column}]
    if {![info exists tap_point($region)]} continue
    set drop [new_buffer clock_drop_$region $drop_master $x [expr {$trunk_y + 2.0 * $row - 1.0}] $spine_net($segment)]
    set branch_net($region) [[$drop findITerm Y] getNet]
    lappend trunk_nets $branch_net($region)
  }
}

create_ndr -name clock_trunk -width {M2:M3 *1 M4:M5 0.12 M6:M7 0.16} -spacing {M2:M3 *1 M4:M7 0.072}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set tap_sinks 400

# Taps: the ungated sinks of each region behind buffers, beside the gates of
# that region, which are taps as well
set tap_nets {}
foreach region [array names region_sinks] {
  set part 0
  foreach sinks [split_by_place $region_sinks($region) $tap_sinks] {
    lassign [centroid $sinks] x y
    set tap [new_buffer clock_tap_${region}_$part $tap_master $x $y $branch_net($region)]
    set net [[$tap findITerm Y] getNet]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets $net
    incr part
  }
}

# Gate copies
# A gate keeps its name in the region with most of its flops, and a copy with
# the same enable and test enable serves each other region. A gate with many
# flops is the strong double-width ICG, since it drives the first level of its
# tree without a buffer.
set strong_gate_sinks 100
set gate_copy_sinks 16
set gate_nets {}
foreach gate $gates {
  set regions {}
  foreach key [array names gated_sinks $gate,*] {
    lappend regions [list [lindex [split $key ,] end] [llength $gated_sinks($key)]]
  }
  set regions [lsort -integer -decreasing -index 1 $regions]

  # A few flops of a gate in a region join its copy in the nearest region
  # with more of them, so that no copy has a tree too shallow to balance.
  set kept [list [lindex $regions 0 0]]
  foreach item [lrange $regions 1 end] {
    lassign $item region count
    if {$count >= $gate_copy_sinks} {
      lappend kept $region
      continue
    }
    lassign $tap_point($region) x y
    set nearest ""
    foreach other $kept {
      lassign $tap_point($other) other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    lappend gated_sinks($gate,$nearest) {*}$gated_sinks($gate,$region)
    unset gated_sinks($gate,$region)
  }
  set regions [lmap region $kept {list $region}]

  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set first 1
  foreach item $regions {
    set region [lindex $item 0]
    set part 0
    foreach sinks [split_by_place $gated_sinks($gate,$region) $tap_sinks] {
      lassign [centroid $sinks] x y
      if {$first} {
        set copy $gate
        set gated_net [[$gate findITerm GCLK] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $branch_net($region)
        set first 0
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap${region}_$part"]
        set gated_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_tap${region}_$part"]
        $gated_net setSigType CLOCK
        [$copy findITerm CLK] connect $branch_net($region)
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test_enable
        [$copy findITerm GCLK] connect $gated_net
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $gated_net
        }
      }
      if {[llength $sinks] > $strong_gate_sinks} {
        $copy swapMaster [$db findMaster ICGx8DC_ASAP7_75t_SL]
      }
      place_cell $copy $x $y
      lappend gate_nets $gated_net
      incr part
    }
  }
}

# Test enables
# Gate copies took their original's scan-enable leaf, and the placement has
# moved the other loads of the tree since it was built (0.89 and 0.42 ns of
# slew at SS in runs r05 and r06), so the leaves are built again here.
electrical::scan_enable_leaves

global_connect
detailed_placement
estimate_parasitics -placement

# Trees below the taps and the gates
# Each tap and each gate drives its leaf buffers directly, one for every
# group of at most leaf_sinks sinks cut by place, so that every register is
# two cells below the spine's drop. The tree builder put a level of its own
# between the tap and the leaves, about 30 ps at SS. A gate with few
# registers close together drives them itself: one copy of an FFT stage's
# gate drove 32 registers over 92 um at 59.5 ps of clock slew at TT, so
# spread ones get leaves too. Only clk_fab gets the tree builder's tree.
set leaf_master BUFx16f_ASAP7_75t_SL
set leaf_sinks 32
set leaf_span 40.0

# Groups cut by place until each spans at most leaf_span um (half perimeter)
proc split_by_span {iterms span} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set extent [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {[llength $iterms] < 2 || $extent <= $span} {
    return [list $iterms]
  }
  set groups {}
  foreach half [split_by_place $iterms [expr {([llength $iterms] + 1) / 2}]] {
    lappend groups {*}[split_by_span $half $span]
  }
  return $groups
}

set leaves 0
foreach root_net [concat $tap_nets $gate_nets] {
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups {}
  foreach group [split_by_place $sinks $leaf_sinks] {
    lappend groups {*}[split_by_span $group $leaf_span]
  }
  if {[llength $groups] == 1} continue
  foreach group $groups {
    lassign [centroid $group] x y
    set leaf [new_buffer clock_leaf_$leaves $leaf_master $x $y $root_net]
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaves
  }
}
utl::info FLW 152 "Put $leaves leaf buffers below the taps and gates"

clock_tree_synthesis -clk_nets [$fab_tree_net getName] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 -repair_clock_nets

# A copied tree root drives its sinks with no tree below it
foreach net [$block getNets] {
  if {[string match clonenet* [$net getName]] && [llength [$net getITerms]] > 2} {
    utl::warn FLW 154 "The tree builder copied the driver of [$net getName]"
  }
}

# SRAM clock pins
# Each pin gets a leaf buffer of its own beside it, on the tap or gate that
# drives the nearest leaf of its registers, so that it stays at the depth of
# their leaves. On a register leaf, a pin 33 um from the buffer slowed the
# edge of the leaf's other sinks past the clock slew limit (run r10).
set sram_leaves 0
foreach item $sram_clocks {
  lassign $item iterm flops
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
        set driver_inst [$driver getInst]
      }
    }
  }
  if {[string match clock_leaf_* [$driver_inst getName]]} {
    set root_net [[$driver_inst findITerm A] getNet]
    set leaf [new_buffer clock_sram_leaf_$sram_leaves $leaf_master \
      [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] $root_net]
    $iterm connect [[$leaf findITerm Y] getNet]
    incr sram_leaves
    utl::info FLW 151 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName], beside the leaf [$driver_inst getName]"
  } else {
    $iterm connect $best
    utl::info FLW 151 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
      [format %.1f [expr {double($best_distance) / $dbu}]] um from its buffer"
  }
}

# Padding
# The trunk is balanced, so only the taps whose trees are shallow get buffers
# in front of their inputs, and only until their latest sink is within
# pad_window of the latest sink behind a tap without padding. The target is
# taken afresh in every round: a pad takes a gate's large clock pin off the
# column net, so the unpadded taps get earlier as padding goes on. The window
# is wider than one pad, so that no pad takes a tap past the target of its
# round, and it leaves that much skew, well inside the budget of 80 ps. As
# the target falls, a tap padded early can still end a little past it.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [get_pins [$iterm getName]]
      }
    }
  }
  return $sinks
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e5} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

set pad_master BUFx2_ASAP7_75t_SL
set pad_window 30.0
set roots {}
foreach net [concat $tap_nets $gate_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  lappend roots [list $input [tree_sinks $net]]
}
set pads 0
set padded {}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  set unpadded {}
  foreach root $roots index [lsearch -all $roots *] {
    set arrival [latest_arrival [lindex $root 1]]
    lappend arrivals $arrival
    if {$index ni $padded} {
      lappend unpadded $arrival
    }
  }
  set target [tcl::mathfunc::max {*}$unpadded]
  utl::info FLW 154 [format "Padding round %d: latest sink %.1f to %.1f ps, target %.1f ps" $round \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  set added 0
  foreach root $roots arrival $arrivals index [lsearch -all $roots *] {
    if {$target - $arrival <= $pad_window} continue
    set input [lindex $root 0]
    lassign [$input getAvgXY] found x y
    set pad [new_buffer clock_pad_$pads $pad_master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$input getNet]]
    $input disconnect
    $input connect [[$pad findITerm Y] getNet]
    lappend padded $index
    incr pads
    incr added
  }
  if {!$added} break
}
utl::info FLW 153 "Padded the taps with $pads buffers"

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.txt
write_db $out/4_1_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  exit
}

# Registers far from their clock driver
# The tree builder can leave a register at the end of a long wire on an upper
# level of its tree, which slows its clock edge. It gets a buffer beside it.
source flow/electrical.tcl
electrical::far_registers

# Constraints again, now with the tree's latencies
set ::clock_tree_built 1
read_sdc $sdc_long_range
estimate_parasitics -placement
report_tns -max -digits 1 > $reports/cts_before_repair.txt
report_wns -max -digits 1 >> $reports/cts_before_repair.txt
report_wns -min -digits 1 >> $reports/cts_before_repair.txt

# Setup at SS, then hold at FF with the SRAM views in both corners
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 50 -max_iterations 600 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/4_cts.odb

# Trial clock tree: strong SLVT buffers, clock wires modelled on M5, SRAM
# clock pins on the register tree
set stage_corners {ss tt ff}
source flow/load.tcl

set out $build/cts
file mkdir $out $reports
load_stage $build/place/3_place.odb
set block [ord::get_db_block]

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

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# SRAM clock pins to the leaf whose buffer is nearest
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
      }
    }
  }
  $iterm connect $best
  utl::info FLW 151 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its buffer"
}

# Constraints again, now with the tree's latencies
set ::clock_tree_built 1
read_sdc $sdc_long_range
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.txt

write_db $out/4_cts.odb

# Floorplan: scan flops, outline, macros, pins, taps and power grid
source flow/load.tcl
source flow/scan.tcl

set out $build/floorplan
file mkdir $out $reports

read_verilog $build/synth/$design.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Swapped first, so that the outline is sized for the scan netlist.
scan_swap flow/scan_exclude.txt $reports/scan_swap.txt

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area + $macro_area + $added_buffers * $added_buffer_area}]
set core_area [expr {$placed_area / $target_utilization}]

# The die is 4:1, so the core inside its margins is a little wider than that.
# With W = H / aspect_ratio: (W - 2m)(H - 2m) = core_area.
set row_height 0.27
set site_width 0.054
set a [expr {1.0 / $aspect_ratio}]
set m $core_margin
set b [expr {-2 * $m * ($a + 1)}]
set c [expr {4 * $m * $m - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_height [expr {$row_height * round(($die_height - 2 * $m) / $row_height)}]
set die_height [expr {$core_height + 2 * $m}]
set core_width [expr {$site_width * round(($die_height * $a - 2 * $m) / $site_width)}]
set die_width [expr {$core_width + 2 * $m}]

set sizing [open $reports/floorplan_size.txt w]
puts $sizing [format "Standard cells (scan netlist)  %9.0f um2" $cell_area]
puts $sizing [format "Macros                         %9.0f um2" $macro_area]
puts $sizing [format "Tree, hold and repair buffers  %9.0f um2  (%d at %.2f um2)" \
  [expr {$added_buffers * $added_buffer_area}] $added_buffers $added_buffer_area]
puts $sizing [format "Core at %.0f%% utilization       %9.0f um2" [expr {100 * $target_utilization}] $core_area]
puts $sizing [format "Core                           %.3f x %.3f um" $core_width $core_height]
puts $sizing [format "Die                            %.3f x %.3f um" $die_width $die_height]
close $sizing

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

source flow/pdn.tcl

report_design_area
write_db $out/2_floorplan.odb

# Placement: electrical repair, legal placement and setup repair at SS
source flow/load.tcl

set out $build/place
file mkdir $out $reports
load_stage $build/place/3_1_global_place.odb
set block [ord::get_db_block]

# Timing-driven global placement of the stitched netlist
global_placement -density $place_density -timing_driven -routability_driven

# Tie cells, one per load, beside their loads
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$pin
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement
report_tns -digits 1 > $reports/place_before_repair.txt
report_wns -digits 1 >> $reports/place_before_repair.txt
estimate_parasitics -placement

# Repair is capped: the paths that miss by more than a few tens of ps need
# pipelining in the RTL, and chasing them costs an hour a run.
repair_timing -setup -repair_tns 20 -max_iterations 600 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/3_place.odb

# Reports
utl::redirectFileBegin $reports/place_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd

set timing [open $reports/place_timing.txt w]
puts $timing "Long range at SS, 5% derate, after placement (estimated wires)"
close $timing
report_tns -digits 1 >> $reports/place_timing.txt
report_wns -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_worst_paths.txt

# Picture: the boxes are listed here and drawn by KLayout, because the GUI
# needs a display.
set listing [open $out/3_place_boxes.txt w]
set die [$block getDieArea]
puts $listing "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $listing "[expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
list_pins $listing
close $listing
set ::env(QT_QPA_PLATFORM) offscreen
exec klayout -z -nc -rx -r flow/picture.py -rd boxes=$out/3_place_boxes.txt -rd out=$reports/place.png 2>@1

# Congestion, from a global route that the database does not keep
utl::teeFileBegin $reports/place_congestion.txt
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
utl::teeFileEnd

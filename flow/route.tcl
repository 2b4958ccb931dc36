# Global route, repair with its parasitics, and detailed route; signals on M2
# to M7 over the M1 pins
set stage_corners {ss ff}
source flow/load.tcl
source flow/shared.tcl
set_thread_count $route_threads

set out $build/route
file mkdir $out $reports
set ::clock_tree_built 1
load_stage $build/cts/4_cts.odb
set block [ord::get_db_block]

proc report_slack {title} {
  global reports
  set file [open $reports/route_timing.txt a]
  puts $file "\n$title"
  close $file
  report_tns -max -digits 1 >> $reports/route_timing.txt
  report_wns -max -digits 1 >> $reports/route_timing.txt
  report_tns -min -digits 1 >> $reports/route_timing.txt
  report_wns -min -digits 1 >> $reports/route_timing.txt
}

# Global route
# The two lowest routing layers carry the pin access and the rails' shadow,
# so they keep more of their tracks in reserve than the layers above.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
utl::teeFileBegin $reports/route_global.txt
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
utl::teeFileEnd

set file [open $reports/route_timing.txt w]
puts $file "Long range, SS and FF loaded together, ps"
close $file
estimate_parasitics -global_routing
report_slack "Global route"

# Repair with the routed parasitics: the clock nets now have their layers,
# which moves the skew that hold was repaired for.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 50 -max_iterations 300 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "Global route, after repair"

# The kit has no antenna rules and no diode cell, so the check only confirms
# that nothing is found, and there is nothing to repair.
check_antennas -report_file $reports/route_antenna.txt
write_db $out/5_1_global_route.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $out/5_route.odb

count_router_markers $reports/route_drc.rpt $reports/route_drc_count.txt

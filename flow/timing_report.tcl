# Setup at SS and hold at FF of one stage's database in one mode:
#   TIMING_STAGE=cts TIMING_MODE=short_range openroad ... flow/timing_report.tcl
# Placed databases get estimated wires, routed ones extracted parasitics.
set stage_corners {ss ff}
source flow/load.tcl

set stage $::env(TIMING_STAGE)
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "long_range"}]
set database [dict get [list \
  place $build/place/3_place.odb \
  cts $build/cts/4_cts.odb \
  route $build/route/5_route.odb \
  final $build/final/6_final.odb] $stage]
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
load_stage $database constraints/$mode.sdc

if {$stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage/$mode.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $build/$stage/$mode.spef
  }
} else {
  estimate_parasitics -placement
}

set file $reports/${stage}_${mode}_timing.txt
set report [open $file w]
puts $report "$mode after $stage, SS and FF loaded together (setup binds at SS, hold at FF), ps"
close $report
utl::redirectFileAppendBegin $file
puts "\nSetup"
report_tns -max -digits 1
report_wns -max -digits 1
puts "Setup endpoints below 0: [sta::endpoint_violation_count max]"
puts "\nHold"
report_tns -min -digits 1
report_wns -min -digits 1
puts "Hold endpoints below 0: [sta::endpoint_violation_count min]"
puts "\nWorst setup paths, SS"
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end
puts "\nWorst hold paths, FF"
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end
utl::redirectFileEnd

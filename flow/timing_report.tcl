# Setup and hold of one stage's database in one mode at one corner, as
# sign-off times them:
#   TIMING_STAGE=cts TIMING_MODE=short_range TIMING_CORNER=ff openroad ... flow/timing_report.tcl
# Placed databases get estimated wires, routed ones the extracted parasitics
# that TIMING_MODE=extract writes first.
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set stage_corners [expr {$mode eq "extract" ? "ss" : $::env(TIMING_CORNER)}]
source flow/load.tcl

set database [dict get [list \
  place $build/place/3_place.odb \
  cts $build/cts/4_cts.odb \
  route $build/route/5_route.odb \
  final $build/final/6_final.odb] $stage]
set spef $build/$stage/$stage.spef

if {$mode eq "extract"} {
  read_db $database
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

if {$stage ne "place"} {
  set ::clock_tree_built 1
}
load_stage $database constraints/$mode.sdc
if {$stage in {route final}} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set corner [lindex $stage_corners 0]
set file $reports/${stage}_${mode}_${corner}_timing.txt
set report [open $file w]
puts $report "$mode after $stage at [string toupper $corner], ps"
close $report
utl::redirectFileAppendBegin $file
puts "\nSetup"
report_tns -max -digits 1
report_wns -max -digits 1
report_worst_slack -max -digits 1
puts "Setup endpoints below 0: [sta::endpoint_violation_count max]"
puts "\nHold"
report_tns -min -digits 1
report_wns -min -digits 1
report_worst_slack -min -digits 1
puts "Hold endpoints below 0: [sta::endpoint_violation_count min]"
puts "\nWorst setup paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
utl::redirectFileEnd

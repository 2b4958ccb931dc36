# Global placement with the scan chains stitched, and the constraint checks
# that CI reads
source flow/load.tcl
source flow/scan.tcl

set out $build/place
file mkdir $out $reports
set unmatched [load_stage $build/floorplan/2_floorplan.odb]
set block [ord::get_db_block]

# Coarse placement for the chain order
global_placement -density $place_density -overflow 0.3 -skip_io
scan_stitch 7 $reports/scan_chains.txt

# The scan enable is constant in every mode, so the repair never sees its
# slew: it gets a placed tree here. The clock ports get their buffers too.
source flow/electrical.tcl
electrical::scan_enable_tree
electrical::port_buffers

# Ports get buffers, which the timing-driven placement places with the rest.
buffer_ports

# The timing-driven pass follows in the placement stage: its resizer calls take
# ten minutes each at this size.
global_placement -density $place_density -routability_driven
estimate_parasitics -placement

# Checks
set problems {}
if {[llength $unmatched]} {
  lappend problems "constraints that match nothing: [join $unmatched {; }]"
}
check_setup -verbose > $reports/check_setup.txt
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $reports/check_setup_errors.txt
set in [open $reports/check_setup_errors.txt]
set setup_errors [string trim [read $in]]
close $in
if {$setup_errors ne ""} {
  lappend problems "check_setup: [join [lsearch -all -inline [split $setup_errors \n] Warning*] {; }] (see $reports/check_setup_errors.txt)"
}

# check_setup also lists endpoints that only a set_max_delay bounds, such as
# the reset synchronizers' first stages, so each is asked for its slack.
check_setup -verbose -unconstrained_endpoints > $reports/check_setup_endpoints.txt
set in [open $reports/check_setup_endpoints.txt]
set unconstrained {}
foreach line [split [read $in] \n] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
  set pattern [string map [list \[ {\[} \] {\]}] $endpoint]
  set object [expr {[string match */* $endpoint] ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
  set slack [expr {[llength $object] ? [get_property $object slack_max] : "INF"}]
  if {![string is double -strict $slack] || $slack > 1e29} {
    lappend unconstrained $endpoint
  }
}
close $in
if {[llength $unconstrained]} {
  lappend problems "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
report_checks -path_delay max -format end -group_path_count 20 > $reports/global_place_paths.txt

# CI fails on any line here; the stage itself goes on, so that the
# placement can be looked at.
set file [open $reports/global_place_checks.txt w]
foreach problem $problems {
  puts $file "FAIL $problem"
}
if {![llength $problems]} {
  puts $file "PASS no unconstrained endpoint, unclocked register, register with several clocks, loop or unmatched constraint"
}
close $file

write_db $out/3_1_global_place.odb

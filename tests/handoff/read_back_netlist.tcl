# Netlist with supply pins linked in OpenROAD against the kit's LEF
source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $handoff/${design}_supply.v
link_design $design
set block [ord::get_db_block]

set instances [llength [$block getInsts]]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}

set channel [open $::env(CHECK_DIR)/odb_instances.txt]
set expected [string trim [read $channel]]
close $channel

set failed 0
foreach {passed text} [list \
  [expr {$instances == $expected}] "netlist with supplies: $instances instances, the database $expected without fillers" \
  [expr {$open_supplies == 0}] "netlist with supplies: $open_supplies supply pins unconnected"] {
  puts "[expr {$passed ? "pass" : "FAIL"}] $text"
  incr failed [expr {!$passed}]
}
exit [expr {$failed ? 1 : 0}]

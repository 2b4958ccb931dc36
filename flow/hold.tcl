# Hold repair after the tree, one mode at the fast corner alone:
#   HOLD_MODE=scan_shift openroad ... flow/hold.tcl
#
# With the slow and fast corners in one session the fast corner misses hold
# that a session of its own finds (-4.4 ps at FF on AHB input paths in the
# first tree run of r05), so each mode is repaired as sign-off times it. The
# functional modes hold scan_en at 0, which leaves every SI pin untimed, so
# the links of the chains are repaired in scan_shift.
set stage_corners {ff}
source flow/load.tcl

set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
load_stage $build/cts/4_cts.odb constraints/$mode.sdc
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_db $build/cts/4_cts.odb

# Hold repair of the shift paths, in the scan_shift mode
#
# The functional modes hold scan_en at 0, which leaves every SI pin untimed,
# so the links of the chains are repaired here in a session of their own. The
# buffers land on the SI branches only and change no functional path.
set stage_corners {ss ff}
source flow/load.tcl

set ::clock_tree_built 1
load_stage $build/cts/4_cts.odb constraints/scan_shift.sdc
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_db $build/cts/4_cts.odb

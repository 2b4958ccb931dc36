# Placement estimate of a tree-stage database, written as a SPEF
set stage_corners {ss}
source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(TREE_DATABASE)
estimate_parasitics -placement -spef_file $::env(TREE_SPEF)

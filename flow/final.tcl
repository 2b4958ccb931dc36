# Final layout: fill, database, DEF, netlist and GDS
set stage_corners {ss ff}
source flow/load.tcl

set out $build/final
file mkdir $out $reports
set ::clock_tree_built 1
load_stage $build/route/5_route.odb
set block [ord::get_db_block]

# Fill every free site, as the kit's DRC deck wants full rows
set fill_cells {}
foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_cells ${pattern}_ASAP7_75t_R
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [[$inst getMaster] getName]]} {
    lappend fillers [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $out/$design.v

# GDS, from the kit's cell layouts and the technology file where they are installed
set gds_files [lmap vt $vt_flavours {expr {"$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]
set ::env(QT_QPA_PLATFORM) offscreen
exec klayout -zz -r flow/stream.py -rd tech=$platform/KLayout/asap7.lyt \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs] " "] -rd gds=[join $gds_files " "] \
  -rd in_def=$out/6_final.def -rd top=$design -rd out=$out/6_final.gds >@ stdout 2>@ stderr

# Picture of the routed layout
exec klayout -z -nc -rx -r flow/picture.py -rd gds=$out/6_final.gds -rd layers=$platform/KLayout/asap7.lyp \
  -rd out=$reports/final.png 2>@1

# Final layout: fill, database, DEF, netlist and GDS
set stage_corners {ss ff}
source flow/load.tcl

set out $build/final
file mkdir $out $reports
set ::clock_tree_built 1
load_stage $build/vt_swap/5_vt_swap.odb
set block [ord::get_db_block]

# Fill every free site, as the kit's DRC deck wants full rows. Plain fillers
# only, since decap cells placed after routing can break spacing to the
# wires. Each threshold flavour's rows take its own fillers.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fillers $out/$design.v

# GDS, from the kit's cell layouts and the technology file where they are installed
set gds_files [lmap vt $vt_flavours {expr {"$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]
set ::env(QT_QPA_PLATFORM) offscreen
exec klayout -zz -r flow/stream.py -rd tech=$platform/KLayout/asap7.lyt \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs] " "] -rd gds=[join $gds_files " "] \
  -rd in_def=$out/6_final.def -rd top=$design -rd out=$out/6_final.gds >@ stdout 2>@ stderr

# Picture of the routed layout
exec klayout -z -nc -rx -r flow/picture.py -rd gds=$out/6_final.gds -rd layers=$platform/KLayout/asap7.lyp \
  -rd out=$reports/final.png 2>@1

# Hand-off views of the final layout: abstract, netlists, parasitics, pins
source flow/setup.tcl
set_thread_count $threads

# The hand-off's own copy of the routed database
set out [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
read_db $out/$design.odb
set block [ord::get_db_block]

# Pins as placed, one line per shape, for the pin order
set micron [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set dump [open $out/pin_shapes.csv w]
puts $dump "# die [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [expr {$value / $micron}]}]]"
puts $dump "name,direction,use,layer,x_min,y_min,x_max,y_max"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value / $micron}]
      }]
      puts $dump [join [concat [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName]] $corners] ,]
    }
  }
}
close $dump

# Abstract: pins on their own layers, every routing layer that the block uses
# blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Netlists without the fillers, with and without supply pins
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fillers $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fillers $out/${design}_supply.v

# Parasitics
# The platform has one extraction rules file, so one SPEF serves SS, TT and
# FF. Extraction drops the router's patches from the database in memory, so
# it comes after everything else that reads the layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# Whether the router and the extraction honour the clock_trunk rule: two
# 200 um clock nets side by side, one on the rule, routed and extracted
# alone in a 240 x 30 um block. Run from an empty folder:
#   openroad -no_init -exit <repo>/scripts/ndr_route_study.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set case [file dirname [file normalize [info script]]]/../tests/cases/ndr_route_study.v
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_verilog $case
link_design ndr_test
initialize_floorplan -die_area {0 0 240 30} -core_area {2.16 2.16 237.84 27.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
create_clock -name clock -period 1 [get_ports {clk_in thin_in}]
set_propagated_clock [all_clocks]
place_pins -hor_layers M4 -ver_layers M5

proc put {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
}
put wide_driver 10 10.8
put wide_load 210 10.8
put thin_driver 10 16.2
put thin_load 210 16.2
detailed_placement

# The rule as flow/cts.tcl creates it
create_ndr -name clock_trunk -width {M2:M3 *1 M4:M5 0.12 M6:M7 0.16} -spacing {M2:M3 *1 M4:M7 0.072}
assign_ndr -ndr clock_trunk -net wide
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -output_drc ndr_drc.rpt -verbose 0
set markers 0
if {[file exists ndr_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [open ndr_drc.rpt]]]
}
puts "Detailed-route violations: $markers"
write_def ndr_routed.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ndr_routed.spef

# Libraries, layers and the design for an openroad stage
source flow/setup.tcl
source flow/shared.tcl
set_thread_count $threads

if {![info exists stage_corners]} {
  set stage_corners {ss}
}
source $platform/liberty_suppressions.tcl
define_corners {*}$stage_corners
foreach corner $stage_corners {
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty -corner $corner [signoff_view $lib]
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# A placed stage's database with the long-range constraints, wire models and
# routing layers. Names in the SDC that match nothing are only warnings in
# OpenSTA, so they are caught and returned.
proc load_stage {database {sdc ""}} {
  global platform sdc_long_range signal_layers clock_layers clock_estimate_layer dont_use_place
  if {$sdc eq ""} {
    set sdc $sdc_long_range
  }
  read_db $database

  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]

  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  set_dont_use $dont_use_place

  return [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects|no matching).*$} $messages]
}

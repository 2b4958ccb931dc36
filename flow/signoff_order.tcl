# Timing session of one mode at one corner, loaded in sign-off's order: the
# parasitics come before the SDC, whose port budgets measure the clock
# arrival, and again after it. The flow's other sessions (load_stage, then the
# SPEF) pick another reference register for the port budgets; in run r10 they
# read a scan input's hold 10 ps better than sign-off did. Used by the ECO
# stage's timing step and by the threshold-swap stage.
proc load_signoff_order {database spef mode corner} {
  global libs macro_libs
  suppress_message STA 1212
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty [signoff_view $lib]
  }
  read_db $database
  read_spef $spef
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  source constraints/$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
}

# Parasitics as sign-off extracts them, with the platform's one rules file.
# Run in a session of its own, because extract_parasitics drops the router's
# patches from the database.
proc extract_signoff {database spef} {
  global platform
  read_db $database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# Courser-FFT flow settings, read by yosys and openroad alike

set design courser_fft
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform/lib/NLDM
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports

# Libraries
# The first threshold flavour gives the flops and the tie cells.
set vt_flavours {L R SL}

set corners {ss tt ff}
array set corner_tag {ss SS tt TT ff FF}
foreach corner $corners {
  set libs($corner) {}
  foreach vt $vt_flavours {
    set tag $corner_tag($corner)
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  }
}

# The macros ship a typical view only, so every corner reads it.
set macro_masters {fakeram_256x64 fakeram7_64x21 fakeram7_256x34 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform/lef/$master.lef
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the x1p and xp sizes crowd the
# routing. Scan flops come only from the scan swap.
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQx4_*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Synthesis
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob -nocomplain rtl/*.sv]]}]
set synth_period_ps 833

# Constraints
set sdc_long_range [expr {[info exists ::env(SDC_LONG_RANGE)] ? $::env(SDC_LONG_RANGE) : "constraints/long_range.sdc"}]

# Floorplan
# Utilization counts standard cells and macros over the core. The cells that
# the tree, hold and repair add come on top of the scan netlist: 1,311 um2 in
# run r03, against 630 planned.
set target_utilization 0.54
set added_buffers 14600
set added_buffer_area 0.09
set aspect_ratio 0.25
set core_margin 2.16
set site asap7sc7p5t
set row_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Placement
set place_density 0.62
# Slew repair keeps this margin, in percent of the limit, in every stage
# before detailed routing: a net of 61 loads repaired at placement read
# 340 ps routed against the limit of 320 (run r10).
set slew_margin 15
set threads 4
# Detailed routing (route and ECO stages) runs on eight threads: it is most of
# the run and took 95 min on four. Results repeat only at a fixed count.
set route_threads 8
set signal_layers M2-M7

# The router keeps this range for clock nets that drive buffers and gates
# only; leaf nets take the signal layers. M6 and M7 have 60% of M4's
# resistance per um, and the tree stage estimates every clock wire on M6.
set clock_layers M6-M7
set clock_estimate_layer M6

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# Repair after the tree
# Hold is repaired with a margin for the step from estimated to extracted wires.
set hold_margin 10

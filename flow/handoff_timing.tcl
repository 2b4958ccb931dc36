# Hand-off SDC or timing model of one mode at one corner, in OpenSTA:
#   HANDOFF_STEP=sdc|model HANDOFF_MODE=long_range HANDOFF_CORNER=tt sta -exit flow/handoff_timing.tcl
# One corner a session, because with several loaded a generated clock's
# latency mixes them and the fast model gets slow clock-to-output delays.
source flow/setup.tcl
source flow/shared.tcl

set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]

# The kit's timing groups from output ports (STA-1212)
suppress_msg 1212

# Sign-off's view of the kit's clock gates, which leaves no gated register
# untimed in scan_shift
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "$out.work"}]
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty [signoff_view $lib $work]
}
read_verilog $out/$design.v
link_design $design

switch $step {
  sdc {
    # Read in the form the constraints take before the tree. Their form after
    # it gives each port budget a register clock pin as reference, a name
    # that the chip should not depend on.
    read_sdc constraints/$mode.sdc
    file mkdir $out/sdc
    set file $out/sdc/$mode.sdc
    write_sdc -no_timestamp -digits 3 $file

    # write_sdc leaves out derates on library cells, so those lines are
    # carried over from the constraints as written.
    set derates {}
    set channel [open constraints/clocks.tcl]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        lappend derates [string trim $line]
      }
    }
    close $channel
    if {$derates eq {}} {
      error "no library-cell derate found in constraints/clocks.tcl"
    }

    set channel [open $file]
    set body [read $channel]
    close $channel
    set channel [open $file w]
    puts $channel "# courser_fft, mode $mode, for the final netlist. Written by flow/handoff_timing.tcl"
    puts $channel "# from constraints/$mode.sdc. Clocks are ideal, and every port budget is on its"
    puts $channel "# plain clock. The block's sign-off counts the same budgets from the mean clock"
    puts $channel "# arrival at its registers, and the timing models carry its clock insertion."
    puts -nonewline $channel $body
    puts $channel "# Macros with a typical view only (from constraints/clocks.tcl)"
    puts $channel [join $derates \n]
    close $channel
  }
  model {
    read_spef $out/$design.spef
    set ::clock_tree_built 1

    # No driving cells in the model's session: on a clock port the cell's own
    # delay would go into every arc of the model.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc constraints/$mode.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    # Port paths that start or end at an SRAM macro
    set macros [get_cells -filter "ref_name =~ fake*" *]
    set into_macros [find_timing_paths -from [all_inputs] \
      -to [get_pins -of_objects $macros -filter "direction == input"] \
      -group_path_count 100000 -endpoint_path_count 1]
    set out_of_macros [find_timing_paths -through [get_pins -of_objects $macros -filter "direction == output"] \
      -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]
    set macro_paths [expr {[llength $into_macros] + [llength $out_of_macros]}]

    file mkdir $out/lib
    set name ${design}_${mode}_$corner
    set file $out/lib/$name.lib
    write_timing_model -library_name $name -cell_name $design $file

    # Provenance, and where the model rests on the macros' typical view
    set note "Timing model of $design in mode $mode at corner [string toupper $corner],\
      written by flow/handoff_timing.tcl from the extracted final layout. The SRAM macros\
      have a typical view only, which every corner reads with a 10% derate."
    if {$macro_paths > 0} {
      append note " Estimate: $macro_paths port paths start or end at a macro and rest on that view."
    } else {
      append note " No port path starts or ends at a macro."
    }
    set channel [open $file]
    set body [read $channel]
    close $channel
    if {![regsub {comment\s*:\s*"";} $body "comment : \"[regsub -all {\s+} $note { }]\";" body]} {
      error "no comment attribute in $file"
    }
    set channel [open $file w]
    puts -nonewline $channel $body
    close $channel
    puts "$name: $macro_paths port paths at a macro"
  }
  default {
    error "HANDOFF_STEP is $step, not sdc or model"
  }
}

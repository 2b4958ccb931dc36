# Courser-FFT, mode long_range: clk_eng runs from clk_lr
set constraint_mode long_range
set engine_clock clk_lr
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.tcl]

# Functional mode: test clock off, scan enable low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The mux passes clk_lr only: its other two gates are held shut.
set_case_analysis 0 [get_pins [list $mux_gate_sr/ENA $mux_gate_scan/ENA]]

source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]

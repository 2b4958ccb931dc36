# Courser-FFT, mode scan_shift: clk_scan clocks every scanned flop
set constraint_mode scan_shift
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.tcl]

# Shift mode: test clock on, scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# test_mode sends clk_scan through the mux's third gate and through the clk_fab
# test mux. The two source gates are held shut.
set_case_analysis 0 [get_pins [list $mux_gate_lr/ENA $mux_gate_sr/ENA]]

source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]

# Courser-FFT, mode scan_shift: clk_scan clocks every scanned flop
set constraint_mode scan_shift
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.tcl]

# Shift mode: test clock on, scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# test_mode sends clk_scan through the mux's third gate and through the clk_fab
# test mux. The two source gates are cut at their clock arc: OpenSTA does not
# evaluate an ICG's latch, so a constant on ENA would leave clk_lr and clk_sr on
# every engine flop too, three clocks on each.
set_disable_timing -from CLK -to GCLK [get_cells [list $mux_gate_lr $mux_gate_sr]]

# The clk_fab test mux passes clk_scan only. Its clk_fab arc is cut as well,
# because the clock network ignores the constant on test_mode.
set_disable_timing -from A1 -to Y [get_cells $fab_test_mux]

source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]

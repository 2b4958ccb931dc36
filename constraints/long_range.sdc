# Courser-FFT, mode long_range: clk_eng runs from clk_lr
set constraint_mode long_range
set engine_clock clk_lr
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.tcl]

# Functional mode: test clock off, scan enable low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The mux passes clk_lr only. The other two gates are cut at their clock arc:
# OpenSTA does not evaluate an ICG's latch, so a constant on ENA would leave
# clk_sr and clk_scan on every engine flop too, three clocks on each.
set_disable_timing -from CLK -to GCLK [get_cells [list $mux_gate_sr $mux_gate_scan]]

# The clk_fab test mux passes clk_fab only. Its clk_scan arc is cut as well,
# because the clock network ignores the constant on test_mode.
set_disable_timing -from B1 -to Y [get_cells $fab_test_mux]

source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]

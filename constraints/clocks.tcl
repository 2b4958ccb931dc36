# Clocks, uncertainty and derates shared by every mode

# ---- Clock mux cells ---------------------------------------------------------
# The only inner names in the constraints: the clock mux's three ICG cells, one
# per source (u_gate_lr, u_gate_sr and u_gate_scan in clock_mux), and the AO22
# test mux at the root of clk_fab (u_fab_test_mux). Each pattern must match
# exactly one cell of its kind.
set mux_gate_lr   *clock_mux*u_gate_lr
set mux_gate_sr   *clock_mux*u_gate_sr
set mux_gate_scan *clock_mux*u_gate_scan
set fab_test_mux  *clock_mux*u_fab_test_mux
# -----------------------------------------------------------------------------

# One cell per pattern
foreach {pattern kind} [list $mux_gate_lr ICG* $mux_gate_sr ICG* $mux_gate_scan ICG* $fab_test_mux AO22*] {
  set found [get_cells -quiet -filter "ref_name =~ $kind" $pattern]
  if {[llength $found] != 1} {
    error "clock mux pattern $pattern matches [llength $found] $kind cells, not one"
  }
}

# clk_lr, long-range sample clock (1.2 GHz)
create_clock -name clk_lr -period 833.33 [get_ports clk_lr]
set_clock_uncertainty -setup 25 [get_clocks clk_lr]
set_clock_uncertainty -hold 10 [get_clocks clk_lr]

# clk_sr, short-range sample clock (800 MHz)
create_clock -name clk_sr -period 1250 [get_ports clk_sr]
set_clock_uncertainty -setup 37.5 [get_clocks clk_sr]
set_clock_uncertainty -hold 10 [get_clocks clk_sr]

# clk_fab, fabric clock (500 MHz)
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# clk_scan, shift clock (100 MHz)
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fake*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fake*]

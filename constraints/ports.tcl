# Port drivers, loads and budgets, once the mode file has set constraint_mode
# and engine_clock

set sample_inputs [get_ports {sample_valid sample_data* sample_pixel_start sample_pixel_id*}]
set sample_outputs [get_ports sample_ready]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* m_axis_*}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* m_axis_*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so the helper
# comes after clocks, case analysis and loads.
source /opt/signoff/sdc.tcl

if {$constraint_mode ne "scan_shift"} {
  # Sample port, on the selected clock
  set outside [at_mean_arrival $engine_clock]
  set budget [expr {0.4 * [get_property [get_clocks $engine_clock] period]}]
  set_input_delay {*}$outside -max $budget $sample_inputs
  set_input_delay {*}$outside -min 0 $sample_inputs
  set_output_delay {*}$outside -max $budget $sample_outputs
  set_output_delay {*}$outside -min 0 $sample_outputs

  # AHB-Lite and stream, on clk_fab
  set outside [at_mean_arrival clk_fab]
  set_input_delay {*}$outside -max 1000 $fabric_inputs
  set_input_delay {*}$outside -min 0 $fabric_inputs
  set_output_delay {*}$outside -max 1000 $fabric_outputs
  set_output_delay {*}$outside -min 0 $fabric_outputs

  # Scan pins stay on clk_scan, which the mux stops here, so their paths to
  # and from the functional flops are bounded as crossings.
  set_input_delay -clock clk_scan 0 $scan_inputs
  set_output_delay -clock clk_scan 0 $scan_outputs
} else {
  # Scan pins, on clk_scan
  set outside [at_mean_arrival clk_scan]
  set_input_delay {*}$outside -max 4000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 4000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # With scan_en high every scanned flop loads SI, so the functional inputs
  # reach no flop that shifts, and the tester does not strobe the functional
  # outputs. They take clk_scan so that the paths exist, and are cut.
  set functional_inputs [concat $sample_inputs $fabric_inputs]
  set functional_outputs [concat $sample_outputs $fabric_outputs]
  set_input_delay -clock clk_scan 0 $functional_inputs
  set_output_delay -clock clk_scan 0 $functional_outputs
  set_false_path -from $functional_inputs
  set_false_path -to $functional_outputs
}

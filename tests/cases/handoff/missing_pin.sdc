# Bad input for make check-handoff: sample_strobe is no port of courser_fft,
# so reading this file on the final netlist must fail the read-back.
create_clock -name clk_lr -period 833.33 [get_ports clk_lr]
set_input_delay -clock clk_lr 333.33 [get_ports {sample_valid sample_strobe}]

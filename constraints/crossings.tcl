# Crossings between unrelated clocks, and the asynchronous reset inputs

# clk_lr, clk_sr, clk_fab and clk_scan have no phase relation. Each crossing
# goes through a synchronizer, a Gray pointer, a toggle handshake or the mux's
# cross-coupled enables, so its delay is bounded to one clk_lr period without
# clock latency, and hold is dropped since unrelated edges have none.
set unrelated_clocks {clk_lr clk_sr clk_fab clk_scan}
foreach launch $unrelated_clocks {
  foreach capture $unrelated_clocks {
    if {$launch eq $capture} continue
    set_max_delay 833 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# rst_eng_n and rst_fab_n assert asynchronously and reach only synchronizers,
# so their release is bounded to one clk_lr period like a crossing, with no
# hold relation to any clock.
set reset_inputs [get_ports {rst_eng_n rst_fab_n}]
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

// Two 200 um clock nets, one on the clock_trunk rule, for scripts/ndr_route_study.tcl
module ndr_test(clk_in, thin_in, wide_out, thin_out);
input clk_in, thin_in;
output wide_out, thin_out;
wire wide, thin;
BUFx16f_ASAP7_75t_SL wide_driver (.A(clk_in), .Y(wide));
BUFx24_ASAP7_75t_SL wide_load (.A(wide), .Y(wide_out));
BUFx16f_ASAP7_75t_SL thin_driver (.A(thin_in), .Y(thin));
BUFx24_ASAP7_75t_SL thin_load (.A(thin), .Y(thin_out));
endmodule

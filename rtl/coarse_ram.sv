// One coarse power bank, the 64x21 macro with its read data registered beside
// it, so a read issued in cycle t is in rdata in cycle t+2.
module coarse_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  logic [20:0] macro_data;

  fakeram7_64x21 u_macro (
    .rd_out (macro_data),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (enable)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_data;
  end

endmodule

// Detection FIFO storage (128 words of 64 bits, write on clk_eng, read on clk_fab).
module detection_ram (
  input  logic        wr_clk,
  input  logic        wr_enable,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_enable,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out(rd_data),
    .raddr_in (rd_addr),
    .waddr_in (wr_addr),
    .wen_in   (wr_enable),
    .ren_in   (rd_enable),
    .wdata_in (wr_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (rd_clk),
    .wclk     (wr_clk)
  );

endmodule

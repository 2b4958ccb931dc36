// Coefficient table: control writes, group reads, one access per cycle.
// A write takes the macro in the cycle it arrives. Otherwise the lowest
// requesting group is accepted; its grant and the macro inputs are registered
// here, next to the macro, and the entry reaches the shared rd_data three
// cycles after acceptance, with a one-cycle rd_valid for that group.
module twiddle_table #(
  parameter int GROUPS = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   wr_valid,
  input  logic [7:0]             wr_addr,
  input  logic [33:0]            wr_data,

  input  logic [GROUPS-1:0]      rd_req,
  input  logic [GROUPS-1:0][7:0] rd_addr,
  output logic [GROUPS-1:0]      rd_gnt,
  output logic [GROUPS-1:0]      rd_valid,
  output logic [33:0]            rd_data,

  output logic                   idle
);

  // Arbitration
  // A group keeps its request up in the cycle its grant is shown, so that
  // cycle does not count as a new request.
  logic [GROUPS-1:0] waiting;
  logic [GROUPS-1:0] accept;
  logic [7:0]        accept_addr;

  assign waiting = rd_req & ~rd_gnt;

  always_comb begin
    accept = '0;
    accept_addr = wr_addr;
    if (!wr_valid) begin
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (waiting[g]) begin
          accept = '0;
          accept[g] = 1'b1;
          accept_addr = rd_addr[g];
        end
      end
    end
  end

  // Macro inputs
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [33:0] ram_wdata;
  logic [33:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_gnt <= '0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      rd_gnt <= accept;
      ram_enable <= wr_valid | (|accept);
      ram_write <= wr_valid;
    end
    ram_addr <= accept_addr;
    ram_wdata <= wr_data;
  end

  twiddle_ram u_ram (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Read data, registered at the macro
  logic [GROUPS-1:0] reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= '0;
      rd_valid <= '0;
    end else begin
      reading <= rd_gnt;
      rd_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (|reading) begin
      rd_data <= ram_rdata;
    end
  end

  assign idle = ~(|rd_req) & ~ram_enable & ~(|reading) & ~(|rd_valid);

endmodule

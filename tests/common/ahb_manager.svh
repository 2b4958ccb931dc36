// AHB-Lite manager on clk_fab, one transfer at a time, for benches that include harness.svh

  bit ahb_address_taken = 1'b0;

  // Address phase from the next clk_fab edge until it is taken
  task automatic ahb_address(input bit write, input logic [15:0] address);
    int waits;
    @(posedge clk_fab);
    #(HOLD_PS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    waits = 0;
    do begin
      @(posedge clk_fab);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 1000);
    ahb_address_taken = ahb_hreadyout === 1'b1;
    #(HOLD_PS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Data phase, returning on the clk_fab edge that ends it. A transfer whose
  // address phase was never taken counts as an error.
  task automatic ahb_data(input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int waits;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge clk_fab);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 1000);
    rdata = ahb_hrdata;
    error = ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1 || !ahb_address_taken;
  endtask

  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    ahb_address(write, address);
    ahb_data(wdata, rdata, error);
  endtask

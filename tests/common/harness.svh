// Register map, ports, instance and clocks of the benches of the whole top.
// Included inside the bench module, which declares m_axis_tready first with
// the value its stream sink starts from.

  localparam int LR_PERIOD_PS = 834;
  localparam int SR_PERIOD_PS = 1250;
  localparam int FAB_PERIOD_PS = 2000;
  localparam int HOLD_PS = 50;
  localparam int PIXEL_SAMPLES = 1024;

  // Minimum reset lengths (specification, Resets)
  localparam int ENG_RESET_PS = 64000;
  localparam int FAB_RESET_PS = 32000;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_BIN_CAP = 16'h0010;
  localparam logic [15:0] ADDR_PIXELS = 16'h0020;
  localparam logic [15:0] ADDR_ABORTS = 16'h0024;
  localparam logic [15:0] ADDR_DROPPED_SAMPLES = 16'h0028;
  localparam logic [15:0] ADDR_RECORDS = 16'h0030;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;

  localparam logic [31:0] BLOCK_ID = 32'h43464654;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h100;
  localparam logic [31:0] STATUS_RATE_SELECTED = 32'h1;
  localparam logic [31:0] STATUS_SWITCHING = 32'h2;
  localparam logic [31:0] STATUS_ENGINE_RESET = 32'h4;
  localparam logic [31:0] STATUS_CONFIG_BUSY = 32'h8;

  // Ports
  logic        clk_lr = 1'b0;
  logic        clk_sr = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_eng_n = 1'b0;
  logic        rst_fab_n = 1'b0;

  logic        sample_valid = 1'b0;
  wire         sample_ready;
  logic [15:0] sample_data = '0;
  logic        sample_pixel_start = 1'b0;
  logic [11:0] sample_pixel_id = '0;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  wire         m_axis_tvalid;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire  [7:0]  scan_out;

  courser_fft dut (
    .clk_lr            (clk_lr),
    .clk_sr            (clk_sr),
    .clk_fab           (clk_fab),
    .clk_scan          (1'b0),
    .rst_eng_n         (rst_eng_n),
    .rst_fab_n         (rst_fab_n),
    .sample_valid      (sample_valid),
    .sample_ready      (sample_ready),
    .sample_data       (sample_data),
    .sample_pixel_start(sample_pixel_start),
    .sample_pixel_id   (sample_pixel_id),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // Pseudo-random numbers, seeded by the bench
  int unsigned lcg = 1;

  function automatic int unsigned random_below(int unsigned range);
    lcg = lcg * 32'd1103515245 + 32'd12345;
    return (lcg >> 8) % range;
  endfunction

  // Clocks
  // Each clock first rises at 1 ps plus its offset, which leaves time zero
  // for the bench to set the offsets and clk_lr's period. clk_lr and clk_sr
  // record their last rising edge.
  int  lr_period_ps = LR_PERIOD_PS;
  int  lr_offset_ps = 0;
  int  sr_offset_ps = 0;
  int  fab_offset_ps = 0;
  time lr_rise = 0;
  time sr_rise = 0;

  function automatic void random_clock_offsets();
    lr_offset_ps = random_below(lr_period_ps);
    sr_offset_ps = random_below(SR_PERIOD_PS);
    fab_offset_ps = random_below(FAB_PERIOD_PS);
  endfunction

  initial begin
    #1;
    #(lr_offset_ps);
    forever begin
      lr_rise = $time;
      clk_lr = 1'b1;
      #((lr_period_ps + 1) / 2);
      clk_lr = 1'b0;
      #(lr_period_ps / 2);
    end
  end

  initial begin
    #1;
    #(sr_offset_ps);
    forever begin
      sr_rise = $time;
      clk_sr = 1'b1;
      #(SR_PERIOD_PS / 2);
      clk_sr = 1'b0;
      #(SR_PERIOD_PS / 2);
    end
  end

  initial begin
    #1;
    #(fab_offset_ps);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_PS / 2);
      clk_fab = 1'b0;
      #(FAB_PERIOD_PS / 2);
    end
  end

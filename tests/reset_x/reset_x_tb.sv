`timescale 1ps/1ps
// Four-state reset check of the whole top: no control output is unknown after the resets.
module reset_x_tb;

  localparam int SETTLE_CYCLES = 10;

  logic m_axis_tready = 1'b1;

  `include "harness.svh"
  `include "ahb_manager.svh"

  // Reset lengths, overridden by +eng_reset_ps and +fab_reset_ps
  int eng_reset_ps = ENG_RESET_PS;
  int fab_reset_ps = FAB_RESET_PS;
  int errors = 0;

  initial begin
    if ($value$plusargs("eng_reset_ps=%d", eng_reset_ps)) begin
      $display("engine reset held for %0d ps", eng_reset_ps);
    end
    if ($value$plusargs("fab_reset_ps=%d", fab_reset_ps)) begin
      $display("fabric reset held for %0d ps", fab_reset_ps);
    end
  end

  // Clocks start at unrelated phases, first rising at 317, 829 and 1451 ps
  initial begin
    lr_offset_ps = 316;
    sr_offset_ps = 828;
    fab_offset_ps = 1450;
  end

  // Output checks
  // m_axis_tlast has a meaning only with m_axis_tvalid high, so it is judged
  // only then. ahb_hrdata must be zero outside the data phase of a read.
  bit    checking = 0;
  bit    read_phase = 0;
  int    checks = 0;
  int    tlast_checks = 0;
  int    tlast_unknown_idle = 0;
  string phase_name = "power-up";

  function automatic void check_outputs(input string clock);
    checks++;
    if (^sample_ready === 1'bx) begin
      report_unknown("sample_ready", clock);
    end
    if (^ahb_hreadyout === 1'bx) begin
      report_unknown("ahb_hreadyout", clock);
    end
    if (^ahb_hresp === 1'bx) begin
      report_unknown("ahb_hresp", clock);
    end
    if (^ahb_hrdata === 1'bx) begin
      report_unknown("ahb_hrdata", clock);
    end else if (!read_phase && ahb_hrdata !== 32'h0) begin
      errors++;
      $display("ERROR %0t ps (%s): ahb_hrdata is 0x%08h with no read in progress", $time, phase_name, ahb_hrdata);
    end
    if (^m_axis_tvalid === 1'bx) begin
      report_unknown("m_axis_tvalid", clock);
    end else if (m_axis_tvalid) begin
      tlast_checks++;
      if (^m_axis_tlast === 1'bx) begin
        report_unknown("m_axis_tlast", clock);
      end
    end else if (^m_axis_tlast === 1'bx) begin
      tlast_unknown_idle++;
    end
    if (^scan_out === 1'bx) begin
      report_unknown("scan_out", clock);
    end
  endfunction

  function automatic void report_unknown(input string name, input string clock);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps (%s, at a %s edge): %s is unknown", $time, phase_name, clock, name);
    end
  endfunction

  always @(posedge clk_fab) begin
    if (checking) begin
      check_outputs("clk_fab");
    end
  end

  always @(posedge clk_lr) begin
    if (checking) begin
      check_outputs("clk_lr");
    end
  end

  always @(posedge clk_sr) begin
    if (checking) begin
      check_outputs("clk_sr");
    end
  end

  // Register access
  // Both return HOLD_PS after the edge that ends the data phase, and a read's
  // data phase lasts until then for the ahb_hrdata check, so the check on
  // that edge sees the read data.
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb(1'b1, address, data, unused, error);
    #(HOLD_PS);
    if (error) begin
      errors++;
      $display("ERROR %0t ps (%s): write to 0x%04h got ERROR", $time, phase_name, address);
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_address(1'b0, address);
    read_phase = 1;
    ahb_data(32'h0, data, error);
    #(HOLD_PS);
    read_phase = 0;
    if (error) begin
      errors++;
      $display("ERROR %0t ps (%s): read of 0x%04h got ERROR", $time, phase_name, address);
    end
  endtask

  // Waits for STATUS to show the selection with nothing in progress
  task automatic wait_settled(input bit rate);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status !== {31'd0, rate} && polls < 500);
    if (status !== {31'd0, rate}) begin
      errors++;
      $display("ERROR %0t ps (%s): STATUS stays 0x%08h", $time, phase_name, status);
    end
  endtask

  // One empty pixel, sent on the selected clock
  task automatic send_pixel(input bit rate, input logic [11:0] id);
    int taken;
    taken = 0;
    while (taken < 1024) begin
      if (rate) begin
        @(posedge clk_sr);
      end else begin
        @(posedge clk_lr);
      end
      if (sample_valid && sample_ready === 1'b1) begin
        taken++;
      end
      #(HOLD_PS);
      sample_valid = taken < 1024;
      sample_pixel_start = taken == 0;
      sample_pixel_id = id;
    end
  endtask

  task automatic settle(input string name);
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    #(HOLD_PS);
    phase_name = name;
    checking = 1;
    check_outputs("settle");
    $display("%0t ps: checking %s", $time, name);
  endtask

  initial begin
    logic [31:0] value;

    // Power-up: every flop unknown, both resets at their minimum lengths
    fork
      #(fab_reset_ps) rst_fab_n = 1'b1;
      #(eng_reset_ps) rst_eng_n = 1'b1;
    join
    settle("after power-up");
    $display("ARMED %0t", $time);
    reg_read(ADDR_ID, value);
    if (value !== BLOCK_ID) begin
      errors++;
      $display("ERROR %0t ps: ID reads 0x%08h", $time, value);
    end
    wait_settled(1'b0);
    reg_write(ADDR_CTRL, 32'h1);
    wait_settled(1'b0);
    send_pixel(1'b0, 12'h101);
    repeat (200) @(posedge clk_fab);
    reg_read(ADDR_PIXELS, value);
    if (value !== 32'd1) begin
      errors++;
      $display("ERROR %0t ps: PIXELS reads 0x%08h", $time, value);
    end

    // Fabric reset alone, while a pixel is open
    fork
      send_pixel(1'b0, 12'h102);
      begin
        repeat (100) @(posedge clk_fab);
        #(HOLD_PS);
        rst_fab_n = 1'b0;
        #(fab_reset_ps);
        rst_fab_n = 1'b1;
        settle("after the fabric reset");
        wait_settled(1'b0);
        reg_write(ADDR_CTRL, 32'h1);
        wait_settled(1'b0);
      end
    join

    // Engine reset alone, in short range with a pixel open
    reg_write(ADDR_CTRL, 32'h3);
    wait_settled(1'b1);
    reg_write(ADDR_CTRL, 32'h3);
    wait_settled(1'b1);
    fork
      send_pixel(1'b1, 12'h103);
      begin
        repeat (100) @(posedge clk_fab);
        #(HOLD_PS);
        rst_eng_n = 1'b0;
        #(eng_reset_ps);
        rst_eng_n = 1'b1;
      end
    join_any
    disable fork;
    sample_valid = 1'b0;
    settle("after the engine reset");
    wait_settled(1'b1);
    repeat (100) @(posedge clk_fab);

    $display("%0d output checks, %0d with m_axis_tvalid high", checks, tlast_checks);
    $display("m_axis_tlast unknown in %0d checks with m_axis_tvalid low (not judged)", tlast_unknown_idle);
    if (errors == 0) begin
      $display("PASS reset_x");
    end else begin
      $display("FAIL reset_x: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #30000000;
    $display("FAIL reset_x: watchdog");
    $finish;
  end

endmodule

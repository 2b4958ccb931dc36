`timescale 1ps/1ps
// Rate switching of the whole top: clk_eng phases, sample stream and switch count.
module clock_switch_tb;

  logic m_axis_tready = 1'b0;

  `include "harness.svh"
  `include "ahb_manager.svh"

  // Engine clock phases and source
  // clk_eng is internal. This is our own test, not the sign-off bench, so it
  // is observed through a hierarchical reference to the top's net.
  wire clk_eng = dut.clk_eng;

  `include "clk_eng_checks.svh"

  int source_now = 0;
  int to_sr = 0;
  int to_lr = 0;

  // Source of a rising edge; on a common edge the source stays as it was
  function automatic void eng_rose();
    int source;
    source = source_now;
    if ($time == lr_rise && $time != sr_rise) begin
      source = 0;
    end else if ($time == sr_rise && $time != lr_rise) begin
      source = 1;
    end else if ($time != lr_rise && $time != sr_rise) begin
      fail("clk_eng rose away from both source edges");
    end
    if (source != source_now) begin
      if (source == 1) begin
        to_sr++;
      end else begin
        to_lr++;
      end
      source_now = source;
    end
  endfunction

  // Switches each way, fewer with +switches
  int switches = 20;

  // Clocks from +seed
  // clk_lr runs at 834 ps so that both its phases are exactly 417 ps;
  // +lr_period_ps overrides it.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lr_period_ps=%d", lr_period_ps));
    void'($value$plusargs("switches=%d", switches));
    lcg = seed;
    random_clock_offsets();
    $display("seed %0d: clk_lr %0d ps from %0d ps, clk_sr %0d ps from %0d ps, clk_fab from %0d ps",
             seed, lr_period_ps, lr_offset_ps, SR_PERIOD_PS, sr_offset_ps, fab_offset_ps);
  end

  // Sample source
  // Pixel p carries ID first_id + p and, in sample s, a sawtooth from the
  // low bits of s, which flags a few coarse bins so that passes run. The
  // source follows the clock that the main sequence names.
  bit          source_sr = 0;
  bit          source_run = 0;
  int          pixel_limit = 0;
  int          gap_percent = 5;
  logic [11:0] first_id;
  int          pixel_next = 0;
  int          sample_next = 0;
  int          pixels_taken = 0;
  int          samples_in_pixel = 0;
  bit          ready_must_stay_low = 0;
  event        pixel_closed;

  initial begin
    bit holding;
    holding = 0;
    forever begin
      if (source_sr) begin
        @(posedge clk_sr);
      end else begin
        @(posedge clk_lr);
      end

      if (ready_must_stay_low && sample_ready) begin
        fail("sample_ready high before ENABLE was set after a switch");
      end

      if (sample_valid && sample_ready) begin
        holding = 0;
        sample_next++;
        samples_in_pixel = sample_next;
        if (sample_next == PIXEL_SAMPLES) begin
          pixels_taken++;
          pixel_next++;
          sample_next = 0;
          samples_in_pixel = 0;
          ->pixel_closed;
        end
      end

      if (!holding && source_run && pixel_next < pixel_limit && random_below(100) >= gap_percent) begin
        holding = 1;
      end

      #(HOLD_PS);
      sample_valid = holding;
      sample_pixel_start = sample_next == 0;
      sample_pixel_id = first_id + 12'(pixel_next);
      sample_data = {1'b0, 5'(sample_next), 10'd0};
    end
  end

  // Stream sink
  bit          packet_open = 0;
  logic [11:0] packet_id;
  int          pixels_received = 0;
  int          records_received = 0;
  int          ready_percent = 100;

  always @(posedge clk_fab) begin
    logic [11:0] id;
    if (rst_fab_n && m_axis_tvalid && m_axis_tready) begin
      records_received++;
      id = m_axis_tdata[63:52];
      if (m_axis_tdata[3]) begin
        fail($sformatf("ABORTED record %016h", m_axis_tdata));
      end
      if (!packet_open && id != first_id + 12'(pixels_received)) begin
        fail($sformatf("record of pixel 0x%03h, expected pixel 0x%03h", id, first_id + 12'(pixels_received)));
      end
      if (packet_open && id != packet_id) begin
        fail($sformatf("record of pixel 0x%03h inside the records of pixel 0x%03h", id, packet_id));
      end
      packet_open = !m_axis_tlast;
      packet_id = id;
      if (m_axis_tlast) begin
        pixels_received++;
      end
    end
    #(HOLD_PS);
    m_axis_tready <= random_below(100) < ready_percent;
  end

  // Register access
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, address));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%04h got ERROR", address));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status & mask) != value && polls < 2000);
    if ((status & mask) != value) begin
      fail($sformatf("%s: STATUS stays 0x%08h", what, status));
    end
  endtask

  // Rate change as software runs it
  task automatic switch_rate(input bit rate);
    logic [31:0] status;
    logic [31:0] ctrl;
    reg_write(ADDR_CTRL, {30'd0, rate, 1'b1});
    reg_read(ADDR_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS.SWITCHING low right after the rate request (0x%08h)", status));
    end
    wait_status(STATUS_SWITCHING, 32'h0, "rate change", status);
    if (status[0] != rate) begin
      fail($sformatf("STATUS.RATE_SELECTED is %0b after a switch to %0b", status[0], rate));
    end
    if (samples_in_pixel != 0) begin
      fail($sformatf("switch ended with %0d samples of a pixel taken", samples_in_pixel));
    end
    ready_must_stay_low = 1;
    reg_read(ADDR_CTRL, ctrl);
    if (ctrl != {30'd0, rate, 1'b0}) begin
      fail($sformatf("CTRL reads 0x%08h after the switch", ctrl));
    end

    // Move the source, then enable
    source_sr = rate;
    repeat (4) @(posedge clk_fab);
    ready_must_stay_low = 0;
    reg_write(ADDR_CTRL, {30'd0, rate, 1'b1});
    wait_status(STATUS_CONFIG_BUSY, 32'h0, "enable after the switch", status);
  endtask

  // Coefficient table in Q1.16
  task automatic load_table();
    int cosine;
    int sine;
    for (int t = 0; t < 256; t++) begin
      cosine = int'($cos(2.0 * 3.14159265358979 * t / 1024.0) * 65536.0);
      sine = int'($sin(2.0 * 3.14159265358979 * t / 1024.0) * 65536.0);
      reg_write(ADDR_TABLE + 16'(8 * t), 32'(cosine));
      reg_write(ADDR_TABLE + 16'(8 * t + 4), 32'(sine));
    end
  endtask

  // Main sequence
  initial begin
    logic [31:0] status;
    logic [31:0] value;
    int mid_pixel;
    int after_last;
    int wait_samples;
    bit rate;

    first_id = 12'(random_below(4096));

    // Both resets well beyond their minimum lengths. The units' assertions
    // are off until the resets have acted, because every flop starts random.
    $assertoff;
    #60000;
    $asserton;
    #40000;
    rst_fab_n = 1'b1;
    rst_eng_n = 1'b1;
    wait_status(STATUS_ENGINE_RESET | STATUS_SWITCHING | STATUS_CONFIG_BUSY | STATUS_RATE_SELECTED, 32'h0,
                "reset release", status);
    load_table();
    reg_write(ADDR_THRESHOLD, 32'h400);
    reg_write(ADDR_BIN_CAP, 32'd2);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_status(STATUS_CONFIG_BUSY, 32'h0, "configuration", status);
    $display("%0t ps: configured", $time);
    $fflush();
    measuring = 1;
    source_run = 1;
    pixel_limit = 1 << 30;

    // Switches alternate in direction; every second one is requested
    // right after a pixel's last sample, the others in mid-pixel.
    mid_pixel = 0;
    after_last = 0;
    rate = 1'b0;
    for (int i = 0; i < 2 * switches; i++) begin
      rate = !rate;
      gap_percent = random_below(3) == 0 ? 30 : 3;
      ready_percent = random_below(2) == 0 ? 100 : 60;
      repeat (random_below(2)) begin
        @(pixel_closed);
      end
      if (i % 2 == 0) begin
        wait_samples = 1 + random_below(PIXEL_SAMPLES - 2);
        wait (samples_in_pixel >= wait_samples);
        mid_pixel++;
      end else begin
        @(pixel_closed);
        after_last++;
      end
      repeat (random_below(3)) begin
        @(posedge clk_fab);
      end
      switch_rate(rate);
      $display("%0t ps: switch %0d of %0d done", $time, i + 1, 2 * switches);
      $fflush();
    end

    // Last pixel, then wait for every record
    pixel_limit = pixel_next + 1;
    wait (pixel_next == pixel_limit);
    source_run = 0;
    for (int t = 0; t < 100000 && pixels_received < pixels_taken; t++) begin
      @(posedge clk_fab);
    end
    repeat (200) @(posedge clk_fab);
    measuring = 0;

    reg_read(ADDR_PIXELS, value);
    if (value != 32'(pixels_taken)) begin
      fail($sformatf("PIXELS reads %0d, %0d pixels were sent", value, pixels_taken));
    end
    reg_read(ADDR_ABORTS, value);
    if (value != 0) begin
      fail($sformatf("ABORTS reads %0d", value));
    end
    reg_read(ADDR_DROPPED_SAMPLES, value);
    if (value != 0) begin
      fail($sformatf("DROPPED_SAMPLES reads %0d", value));
    end
    if (pixels_received != pixels_taken) begin
      fail($sformatf("%0d pixels sent, records of %0d received", pixels_taken, pixels_received));
    end
    if (packet_open) begin
      fail($sformatf("records of pixel 0x%03h end without m_axis_tlast", packet_id));
    end
    if (to_sr != switches || to_lr != switches) begin
      fail($sformatf("clk_eng changed source %0d times to clk_sr and %0d to clk_lr, expected %0d each",
                     to_sr, to_lr, switches));
    end
    if (min_high < MIN_PHASE_PS || min_low < MIN_PHASE_PS) begin
      fail($sformatf("shortest clk_eng phases: high %0t ps, low %0t ps", min_high, min_low));
    end

    $display("%0d switches to clk_sr, %0d to clk_lr (%0d requested in mid-pixel, %0d after a last sample)",
             to_sr, to_lr, mid_pixel, after_last);
    $display("%0d clk_eng edges, shortest high phase %0t ps, shortest low phase %0t ps",
             eng_edges, min_high, min_low);
    $display("%0d pixels sent, %0d pixels and %0d records received", pixels_taken, pixels_received,
             records_received);
    if (errors == 0) begin
      $display("PASS clock_switch");
    end else begin
      $display("FAIL clock_switch: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog");
    $display("FAIL clock_switch: %0d errors", errors);
    $finish;
  end

endmodule

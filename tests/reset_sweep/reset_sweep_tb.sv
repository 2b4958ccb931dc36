`timescale 1ps/1ps
// Every reset at its minimum length in every cycle of each clock crossing of the top.
module reset_sweep_tb;

  logic m_axis_tready = 1'b1;

  `include "harness.svh"

  localparam int POWER_UP_RESET_PS = 100000;

  // Bounds in clk_fab cycles
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int SETTLE_LIMIT = 400;
  localparam int CONFIG_LIMIT = 400;
  localparam int SWITCH_LIMIT = 4000;
  localparam int RECORD_LIMIT = 8000;
  localparam int QUIET_CYCLES = 300;
  localparam int PAUSE_LIMIT = 2000;

  localparam int MAX_FAILED_CASES = 40;

  localparam logic [31:0] STATUS_BUSY = STATUS_ENGINE_RESET | STATUS_SWITCHING | STATUS_CONFIG_BUSY;

  // Configurations before, during and after a case
  localparam logic [31:0] THRESHOLD_CASE = 32'h800;
  localparam logic [31:0] THRESHOLD_SWEEP = 32'h1F_FFFF;
  localparam logic [31:0] BIN_CAP_CASE = 32'd64;
  localparam logic [31:0] BIN_CAP_RECOVERY = 32'd1;

  // Transfers and resets
  localparam int T_CONFIG = 0;
  localparam int T_READ = 1;
  localparam int T_RATE = 2;
  localparam int T_RECORD = 3;
  localparam int T_STALLED = 4;
  localparam int T_QUEUED = 5;

  // In the stalled record transfer m_axis_tready is low from the traffic
  // pixel's start until this many clk_fab cycles after its first record
  // entered the FIFO, so both records wait in the FIFO and the port slice.
  localparam int STALL_CYCLES = 50;

  // The queued record transfer puts an empty pixel ahead of the traffic pixel
  // and another behind it, and starts when the second empty record enters the
  // FIFO. m_axis_tready is low until this many clk_fab cycles later. The port
  // slice then holds the first empty record and the first traffic record, the
  // head register the second traffic record, and the macro the second empty
  // record. The stall outlasts the time an engine reset is seen, so a flush
  // that misses the macro lets its record out afterwards.
  localparam int QUEUE_STALL_CYCLES = 60;

  localparam int R_NONE = -1;
  localparam int R_ENG = 0;
  localparam int R_FAB = 1;
  localparam int R_BOTH = 2;

  string transfer_name [6] = '{"config", "readback", "rate", "record", "stalled record", "queued record"};
  string reset_name [3] = '{"rst_eng_n", "rst_fab_n", "both"};
  string range_name [2] = '{"lr", "sr"};
  string result_name [2] = '{"ok", "FAIL"};

  // Errors, counted per case
  int errors = 0;
  int case_errors = 0;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= 6) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  // Clocks from +seed
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    lcg = seed;
    random_clock_offsets();
    $display("seed %0d: clk_lr %0d ps from %0d ps, clk_sr %0d ps from %0d ps, clk_fab %0d ps from %0d ps",
             seed, LR_PERIOD_PS, lr_offset_ps, SR_PERIOD_PS, sr_offset_ps, FAB_PERIOD_PS, fab_offset_ps);
  end

  // clk_eng is internal. This is our own test, so it and the record handed to
  // the detection FIFO are observed through hierarchical references.
  wire clk_eng = dut.clk_eng;

  // Edge counts, for transfer lengths and reset offsets
  longint lr_edges = 0;
  longint sr_edges = 0;
  longint fab_edges = 0;
  longint eng_edges = 0;

  always @(posedge clk_lr) begin
    lr_edges++;
  end

  always @(posedge clk_sr) begin
    sr_edges++;
  end

  always @(posedge clk_fab) begin
    fab_edges++;
  end

  always @(posedge clk_eng) begin
    eng_edges++;
  end

  // Case files
  // The clean pixel is the last pixel of the flush case: two tones, whose
  // records are the case's records 2 and 3.
  localparam int CASE_BEATS = 3 * PIXEL_SAMPLES;
  localparam int CASE_RECORDS = 4;
  localparam int PIXEL_FIRST_BEAT = 2 * PIXEL_SAMPLES;

  logic [31:0] case_beat [0:CASE_BEATS];
  logic [64:0] case_record [0:CASE_RECORDS];
  logic [33:0] table_word [0:255];
  logic [15:0] pixel_sample [0:PIXEL_SAMPLES-1];
  logic [64:0] pixel_record [0:1];

  task automatic read_files(input string root);
    for (int i = 0; i <= CASE_BEATS; i++) begin
      case_beat[i] = '1;
    end
    for (int i = 0; i <= CASE_RECORDS; i++) begin
      case_record[i] = '1;
    end
    for (int t = 0; t < 256; t++) begin
      table_word[t] = '1;
    end
    $readmemh({root, "/flush/beats.memh"}, case_beat);
    $readmemh({root, "/flush/records.memh"}, case_record);
    $readmemh({root, "/table.memh"}, table_word);

    if (case_beat[CASE_BEATS-1] === '1 || case_beat[CASE_BEATS] !== '1
        || case_beat[PIXEL_FIRST_BEAT][28] !== 1'b1) begin
      fail($sformatf("%s/flush/beats.memh does not hold three pixels", root));
    end
    if (case_record[CASE_RECORDS-1] === '1 || case_record[CASE_RECORDS] !== '1
        || case_record[2][64] !== 1'b0 || case_record[3][64] !== 1'b1
        || case_record[2][63:52] !== case_beat[PIXEL_FIRST_BEAT][27:16]) begin
      fail($sformatf("%s/flush/records.memh does not end in a two-record pixel", root));
    end
    for (int t = 0; t < 256; t++) begin
      if (table_word[t] === '1) begin
        fail($sformatf("%s/table.memh missing or shorter than 256 entries", root));
        break;
      end
    end
    for (int i = 0; i < PIXEL_SAMPLES; i++) begin
      pixel_sample[i] = case_beat[PIXEL_FIRST_BEAT + i][15:0];
    end
    pixel_record[0] = case_record[2];
    pixel_record[1] = case_record[3];
  endtask

  // Sample source
  // Pixels leave in the order they were queued, each with the clean pixel's
  // samples or with zeros, which give an empty record. A pixel can stop after
  // some of its samples and then stays open in the engine. Between pixels the
  // source offers stray beats without a pixel start, which the engine drops.
  // It runs on the clock that the main sequence names.
  bit          source_sr = 0;
  bit          source_stray = 0;
  bit          source_holding = 0;
  bit          source_stray_beat = 0;
  logic [11:0] queue_id [$];
  bit          queue_zero [$];
  int          queue_stop [$];
  int          queue_next = 0;
  int          pixels_closed = 0;

  function automatic void queue_pixel(input logic [11:0] id, input bit zero, input int stop);
    queue_id.push_back(id);
    queue_zero.push_back(zero);
    queue_stop.push_back(stop);
  endfunction

  function automatic bit source_paused(input logic [11:0] id);
    return queue_id.size() == 1 && queue_id[0] == id && queue_next == queue_stop[0] && !source_holding;
  endfunction

  initial begin
    forever begin
      if (source_sr) begin
        @(posedge clk_sr);
      end else begin
        @(posedge clk_lr);
      end

      if (sample_valid && sample_ready) begin
        source_holding = 0;
        if (!source_stray_beat && queue_id.size() > 0) begin
          queue_next++;
          if (queue_next == PIXEL_SAMPLES) begin
            pixels_closed++;
            queue_next = 0;
            queue_id.delete(0);
            queue_zero.delete(0);
            queue_stop.delete(0);
          end
        end
      end

      #(HOLD_PS);
      if (!source_holding) begin
        if (queue_id.size() > 0) begin
          if (queue_next < queue_stop[0]) begin
            source_holding = 1;
            source_stray_beat = 0;
            sample_pixel_start = queue_next == 0;
            sample_pixel_id = queue_id[0];
            sample_data = queue_zero[0] ? 16'h0000 : pixel_sample[queue_next];
          end
        end else if (source_stray && random_below(100) < 20) begin
          source_holding = 1;
          source_stray_beat = 1;
          sample_pixel_start = 1'b0;
          sample_pixel_id = 12'(random_below(4096));
          sample_data = 16'(random_below(65536));
        end
      end
      sample_valid = source_holding;
    end
  end

  // Stream sink
  // The traffic pixel's records are judged by framing and content, the empty
  // pixels around it by order, and the clean pixel after the recovery must
  // give exactly its one record.
  bit          traffic_active = 0;
  bit          queued = 0;
  logic [11:0] traffic_id;
  logic [11:0] empty_id [2];
  bit          empty_seen [2];
  int          traffic_position = 0;
  bit          traffic_first_seen = 0;
  bit          traffic_done = 0;
  string       traffic_seen;
  bit          clean_active = 0;
  logic [11:0] clean_id;
  int          clean_count = 0;
  bit          packet_open = 0;
  logic [11:0] packet_id;
  bit          eng_reset_hit = 0;
  bit          fab_reset_hit = 0;
  longint      last_record_edge = 0;
  longint      fab_reset_time = 0;

  // The engine reset's flush stays behind the port slice, so only the
  // records in the slice when the flush starts may still leave, and the
  // aborted record that closes their packet.
  bit          flushed = 0;
  logic [64:0] slice_record [0:1];
  int          slice_count = 0;
  int          slice_next = 0;

  // Time each record of the case entered the detection FIFO. A fabric reset
  // flushes the FIFO and clears the port slice, so no record that entered
  // before rst_fab_n fell may leave after it.
  longint      entered [logic [64:0]];

  function automatic void judge_after_reset(input logic [64:0] beat);
    if (eng_reset_hit && fab_reset_hit) begin
      fail($sformatf("record %017h of a pixel that both resets discarded", beat));
    end else if (flushed) begin
      if (slice_next < slice_count && beat == slice_record[slice_next]) begin
        slice_next++;
      end else begin
        fail($sformatf("record %017h left after the engine reset flushed the FIFO", beat));
      end
    end else if (fab_reset_hit && entered.exists(beat) && entered[beat] < fab_reset_time) begin
      fail($sformatf("record %017h entered the FIFO before the fabric reset and left after it", beat));
    end
  endfunction

  function automatic logic [64:0] with_id(input logic [64:0] record, input logic [11:0] id);
    logic [64:0] result;
    result = record;
    result[63:52] = id;
    return result;
  endfunction

  function automatic void traffic_record(input logic [64:0] beat);
    logic [11:0] id;
    int position;
    id = beat[63:52];
    if (beat[3]) begin
      if (!packet_open || !eng_reset_hit || packet_id != id) begin
        fail($sformatf("ABORTED record %017h with no packet of its pixel open across an engine reset", beat));
      end else if (beat[51:0] != 52'h8 || !beat[64]) begin
        fail($sformatf("ABORTED record %017h is malformed", beat));
      end
      packet_open = 0;
      traffic_done = 1;
      traffic_seen = {traffic_seen, "A"};
      return;
    end
    judge_after_reset(beat);
    position = traffic_position;
    if (!packet_open) begin
      position = 0;
      if (traffic_first_seen) begin
        fail($sformatf("record %017h starts the traffic pixel's packet a second time", beat));
      end
      traffic_first_seen = 1;
    end
    if (position > 1) begin
      fail($sformatf("record %017h after the traffic pixel's last record", beat));
    end else if (beat !== with_id(pixel_record[position], traffic_id)) begin
      fail($sformatf("traffic record %0d is %017h, expected %017h", position, beat,
                     with_id(pixel_record[position], traffic_id)));
    end
    traffic_position = position + 1;
    traffic_seen = {traffic_seen, position == 0 ? "0" : "1"};
    packet_open = !beat[64];
    packet_id = id;
    if (beat[64]) begin
      traffic_done = 1;
    end
  endfunction

  // An empty pixel gives one record, the first ahead of the traffic pixel's
  // records and the second behind them
  function automatic void empty_record(input logic [64:0] beat, input int which);
    logic [64:0] expected;
    expected = {1'b1, beat[63:52], 52'h1};
    if (beat !== expected) begin
      fail($sformatf("empty record is %017h, expected %017h", beat, expected));
    end
    if (packet_open) begin
      fail($sformatf("empty record %017h inside the open packet of pixel 0x%03h", beat, packet_id));
    end
    if (empty_seen[which]) begin
      fail($sformatf("empty pixel gives a further record %017h", beat));
    end
    if (which == 0 && traffic_first_seen) begin
      fail($sformatf("first empty record %017h behind a traffic record", beat));
    end
    if (which == 1 && !traffic_done) begin
      fail($sformatf("second empty record %017h ahead of the traffic pixel's last record", beat));
    end
    judge_after_reset(beat);
    empty_seen[which] = 1;
    traffic_seen = {traffic_seen, "e"};
    packet_open = 0;
  endfunction

  function automatic void record_taken(input logic [64:0] beat);
    logic [11:0] id;
    logic [64:0] expected;
    id = beat[63:52];
    last_record_edge = fab_edges;
    if (beat[6:4] != 3'b000) begin
      fail($sformatf("record %017h has reserved bits set", beat));
    end
    if (traffic_active && id == traffic_id) begin
      traffic_record(beat);
    end else if (traffic_active && queued && (id == empty_id[0] || id == empty_id[1])) begin
      empty_record(beat, id == empty_id[1] ? 1 : 0);
    end else if (clean_active && id == clean_id) begin
      expected = with_id(pixel_record[0], clean_id);
      expected[64] = 1'b1;
      if (packet_open) begin
        fail($sformatf("clean record %017h inside the open packet of pixel 0x%03h", beat, packet_id));
      end
      if (clean_count > 0) begin
        fail($sformatf("clean pixel gives a further record %017h", beat));
      end else if (beat !== expected) begin
        fail($sformatf("clean record is %017h, expected %017h", beat, expected));
      end
      clean_count++;
      packet_open = !beat[64];
      packet_id = id;
    end else begin
      fail($sformatf("record %017h of no pixel in flight", beat));
    end
  endfunction

  bit          armed = 0;
  bit          stream_held = 0;
  logic [64:0] stream_held_beat;

  always @(posedge clk_fab) begin
    logic [64:0] beat;
    beat = {m_axis_tlast, m_axis_tdata};
    if (armed) begin
      if (!rst_fab_n) begin
        if (m_axis_tvalid) begin
          fail("m_axis_tvalid high while rst_fab_n is low");
        end
        if (!ahb_hreadyout) begin
          fail("ahb_hreadyout low while rst_fab_n is low");
        end
        stream_held = 0;
      end else begin
        if (stream_held && !(m_axis_tvalid && beat === stream_held_beat)) begin
          fail($sformatf("stream beat %017h withdrawn or changed before it was taken", stream_held_beat));
        end
        if (m_axis_tvalid && m_axis_tready) begin
          record_taken(beat);
        end
        stream_held = m_axis_tvalid && !m_axis_tready;
        stream_held_beat = beat;
      end
      if (scan_out != 8'h00) begin
        fail("scan_out is not zero");
      end
    end
  end

  // Port slice contents just after the edge where the flush starts
  always @(posedge clk_fab) begin
    if (armed && traffic_active && rst_fab_n && dut.u_fifo.flush_start && !flushed) begin
      #1;
      flushed = 1;
      slice_count = 0;
      slice_next = 0;
      if (m_axis_tvalid) begin
        slice_record[slice_count] = {m_axis_tlast, m_axis_tdata};
        slice_count++;
      end
      if (dut.u_stream.skid_valid) begin
        slice_record[slice_count] = {dut.u_stream.skid_last, dut.u_stream.skid_data};
        slice_count++;
      end
    end
  end

  // Ports around the resets
  // Either reset reaches the engine through a two-stage synchronizer, and
  // sample_ready follows two flops later, so from the fifth clk_eng edge of
  // an engine reset, and from the fifth after a fabric reset until software
  // sets ENABLE again, sample_ready must be low and no beat is taken. The
  // same holds from a write of ENABLE = 0 during an engine reset, because the
  // engine may only take the bundle sent after the reset. After an engine
  // reset sample_ready may rise only once the mux runs the requested clock
  // again.
  int eng_reset_edges = 0;
  int ready_low_edges = 0;
  bit ready_low = 0;
  string ready_low_cause;
  bit rate_watch = 0;
  bit rate_watch_both = 0;

  always @(posedge clk_eng) begin
    if (armed) begin
      if (!rst_eng_n) begin
        eng_reset_edges++;
        if (eng_reset_edges >= 5 && sample_ready) begin
          fail($sformatf("sample_ready high on clk_eng edge %0d of the engine reset", eng_reset_edges));
        end
      end
      if (ready_low) begin
        ready_low_edges++;
        if (ready_low_edges >= 5 && sample_ready) begin
          fail($sformatf("sample_ready high after %s and before ENABLE was set again", ready_low_cause));
        end
      end
      if (rate_watch && rst_eng_n && sample_ready && dut.selected_sr != (rate_requested && !rate_watch_both)) begin
        fail($sformatf("sample_ready high after the engine reset while the mux runs clk_%s",
                       range_name[dut.selected_sr]));
      end
    end
  end

  // AHB-Lite manager, one transfer at a time
  // The address phase is driven at once, so the caller picks the cycle.
  bit bus_busy = 0;
  bit data_phase = 0;
  bit data_read = 0;

  always @(posedge clk_fab) begin
    if (armed && rst_fab_n) begin
      if (!data_phase && ahb_hresp) begin
        fail("ahb_hresp high outside a data phase");
      end
      if (!data_read && ahb_hrdata != 32'h0) begin
        fail($sformatf("ahb_hrdata is 0x%08h outside the data phase of a read", ahb_hrdata));
      end
    end
  end

  // Start of the transfer under test
  bit     started = 0;
  bit     start_failed = 0;
  longint start_lr;
  longint start_sr;
  longint start_fab;
  longint start_eng;

  function automatic void mark_start();
    started = 1;
    start_lr = lr_edges;
    start_sr = sr_edges;
    start_fab = fab_edges;
    start_eng = eng_edges;
  endfunction

  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] wdata, input bit mark,
                     output logic [31:0] rdata, output bit error, output bit cut_short, output int waits);
    bit error_first;
    bus_busy = 1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    waits = 0;
    do begin
      @(posedge clk_fab);
      waits++;
    end while (!ahb_hreadyout && waits < AHB_WAIT_LIMIT);
    if (waits == AHB_WAIT_LIMIT) begin
      fail($sformatf("AHB address phase at 0x%04h never taken", address));
    end
    if (mark) begin
      mark_start();
    end
    #(HOLD_PS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    data_phase = 1;
    data_read = !write;

    waits = 0;
    error = 0;
    cut_short = 0;
    error_first = 0;
    forever begin
      @(posedge clk_fab);
      if (!rst_fab_n) begin
        cut_short = 1;
        break;
      end
      if (ahb_hreadyout) begin
        error = ahb_hresp;
        if (ahb_hresp && !error_first) begin
          fail($sformatf("one-cycle ERROR response at 0x%04h", address));
        end
        break;
      end
      error_first = ahb_hresp;
      waits++;
      if (waits == AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer at 0x%04h hangs", address));
        cut_short = 1;
        break;
      end
    end
    rdata = ahb_hrdata;
    #(HOLD_PS);
    ahb_hwdata = '0;
    data_phase = 0;
    data_read = 0;
    bus_busy = 0;
  endtask

  task automatic next_cycle();
    @(posedge clk_fab);
    #(HOLD_PS);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit cut_short;
    int waits;
    ahb(1'b1, address, data, 1'b0, unused, error, cut_short, waits);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, address));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit cut_short;
    int waits;
    ahb(1'b0, address, '0, 1'b0, data, error, cut_short, waits);
    if (error) begin
      fail($sformatf("read of 0x%04h got ERROR", address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, expected));
    end
  endtask

  // STATUS poll until the masked bits are clear
  task automatic wait_clear(input logic [31:0] mask, input int limit, input string what,
                            output logic [31:0] status, output int cycles);
    longint from;
    from = fab_edges;
    forever begin
      reg_read(ADDR_STATUS, status);
      cycles = int'(fab_edges - from);
      if ((status & mask) == 0) begin
        break;
      end
      if (cycles > limit) begin
        fail($sformatf("%s: STATUS still 0x%08h after %0d clk_fab cycles", what, status, cycles));
        break;
      end
    end
  endtask

  // Waits for the bus, and always for a clk_fab edge, so that the next
  // address phase is driven clear of the edge
  task automatic wait_bus_free();
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_fab);
      cycles++;
    end while (bus_busy && cycles < 2 * AHB_WAIT_LIMIT);
    #(HOLD_PS);
  endtask

  // Rate change as software runs it, then the source follows
  task automatic switch_rate(input bit rate);
    logic [31:0] status;
    int cycles;
    reg_write(ADDR_CTRL, {30'd0, rate, 1'b1});
    wait_clear(STATUS_SWITCHING, SWITCH_LIMIT, "rate change", status, cycles);
    if (status[0] != rate) begin
      fail($sformatf("STATUS.RATE_SELECTED is %0b after a switch to %0b", status[0], rate));
    end
    source_sr = rate;
  endtask

  // Configuration before a case
  // Each write goes as a bundle of its own, and a further write and a counter
  // read are added at random, so the channels' toggles meet the reset at
  // either level.
  bit rate_requested = 0;

  task automatic setup(input bit rate);
    logic [31:0] status;
    int cycles;
    reg_read(ADDR_STATUS, status);
    if (status[0] != rate) begin
      switch_rate(rate);
    end
    rate_requested = rate;
    reg_write(ADDR_THRESHOLD, THRESHOLD_CASE);
    wait_clear(STATUS_CONFIG_BUSY, CONFIG_LIMIT, "THRESHOLD before the case", status, cycles);
    reg_write(ADDR_BIN_CAP, BIN_CAP_CASE);
    wait_clear(STATUS_CONFIG_BUSY, CONFIG_LIMIT, "BIN_CAP before the case", status, cycles);
    reg_write(ADDR_CTRL, {30'd0, rate, 1'b1});
    wait_clear(STATUS_CONFIG_BUSY, CONFIG_LIMIT, "CTRL before the case", status, cycles);
    if (random_below(2) == 1) begin
      reg_write(ADDR_THRESHOLD, THRESHOLD_CASE);
      wait_clear(STATUS_CONFIG_BUSY, CONFIG_LIMIT, "THRESHOLD before the case", status, cycles);
    end
    if (random_below(2) == 1) begin
      reg_expect(ADDR_PIXELS, 32'(pixels_closed), "PIXELS before the case");
    end

    // The last request before the case is an ABORT with no pixel open, which
    // has no effect. A request channel that takes it a second time after a
    // reset aborts the open clean pixel. The counter read above leaves the
    // request toggles at either level when the reset comes.
    reg_write(ADDR_CTRL, CTRL_ABORT | {30'd0, rate, 1'b1});
    wait_clear(STATUS_CONFIG_BUSY, CONFIG_LIMIT, "ABORT before the case", status, cycles);
  endtask

  // Clean pixel
  // Before every transfer but the rate change it is opened and stopped after
  // a random number of samples, so a fabric reset meets an open pixel that
  // must stay open and closed to new samples. It continues in the recovery,
  // or starts again after an engine reset, which discards it.
  bit clean_opened = 0;

  function automatic void open_clean();
    queue_pixel(clean_id, 1'b0, 32 + int'(random_below(960)));
    clean_opened = 1;
  endfunction

  task automatic wait_paused();
    int cycles;
    cycles = 0;
    while (!source_paused(clean_id) && cycles < PAUSE_LIMIT) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (!source_paused(clean_id)) begin
      fail($sformatf("the clean pixel is not stopped after %0d samples", queue_next));
    end
  endtask

  // Transfers under test
  // Each marks its start at the address phase of its AHB transfer, or at the
  // clk_eng edge where the detection FIFO takes the record it watches. It
  // stops at the reset, and marks its end when it completes.
  bit     cut = 0;
  bit     record_watch = 0;
  longint end_lr;
  longint end_sr;
  longint end_fab;
  longint end_eng;
  int     transfer_settle = 0;

  // The record transfers start when the FIFO takes the traffic pixel's first
  // record, or in the queued transfer the second empty record.
  logic [11:0] watch_id;

  always @(posedge clk_eng) begin
    logic [11:0] id;
    if (traffic_active && dut.rec_valid && dut.rec_ready) begin
      id = dut.rec_data[63:52];
      entered[{dut.rec_last, dut.rec_data}] = $time;
      if (record_watch && id == watch_id) begin
        record_watch = 0;
        mark_start();
      end else if (record_watch && !(queued && (id == empty_id[0] || id == traffic_id))) begin
        record_watch = 0;
        fail($sformatf("record of pixel 0x%03h enters the FIFO ahead of pixel 0x%03h", id, watch_id));
        mark_start();
      end
    end
  end

  function automatic void mark_end();
    end_lr = lr_edges;
    end_sr = sr_edges;
    end_fab = fab_edges;
    end_eng = eng_edges;
  endfunction

  task automatic run_transfer(input int transfer, input bit rate);
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit cut_short;
    int waits;
    int cycles;
    int expected_pixels;
    bit eng_reset_before;
    longint from;

    case (transfer)
      T_CONFIG: begin
        next_cycle();
        ahb(1'b1, ADDR_THRESHOLD, THRESHOLD_SWEEP, 1'b1, data, error, cut_short, waits);
        from = fab_edges;
        while (!cut) begin
          ahb(1'b0, ADDR_STATUS, '0, 1'b0, status, error, cut_short, waits);
          if (!cut && !status[3]) begin
            mark_end();
            break;
          end
          if (fab_edges - from > CONFIG_LIMIT) begin
            fail("configuration transfer never ends");
            break;
          end
        end
      end

      T_READ: begin
        next_cycle();
        expected_pixels = pixels_closed;
        ahb(1'b0, ADDR_PIXELS, '0, 1'b1, data, error, cut_short, waits);
        eng_reset_before = eng_reset_hit;
        if (!cut) begin
          mark_end();
        end
        // A read that the fabric reset ended is not judged
        if (!cut_short && !eng_reset_before) begin
          if (error || data != 32'(expected_pixels)) begin
            fail($sformatf("PIXELS read gave 0x%08h, error %0b, expected %0d", data, error, expected_pixels));
          end
        end else if (!cut_short && !error && data != 32'(expected_pixels) && data != 32'h0) begin
          fail($sformatf("PIXELS read across the engine reset gave %0d, expected ERROR, %0d or 0",
                         data, expected_pixels));
        end
      end

      T_RATE: begin
        next_cycle();
        ahb(1'b1, ADDR_CTRL, {30'd0, !rate, 1'b1}, 1'b1, data, error, cut_short, waits);
        if (!cut_short) begin
          rate_requested = !rate;
        end
        from = fab_edges;
        while (!cut) begin
          ahb(1'b0, ADDR_STATUS, '0, 1'b0, status, error, cut_short, waits);
          if (!cut && !status[1]) begin
            mark_end();
            break;
          end
          if (fab_edges - from > SWITCH_LIMIT) begin
            fail("rate transfer never ends");
            break;
          end
        end
      end

      default: begin
        traffic_active = 1;
        queued = transfer == T_QUEUED;
        watch_id = queued ? empty_id[1] : traffic_id;
        record_watch = 1;
        if (transfer != T_RECORD) begin
          m_axis_tready = 1'b0;
        end
        if (queued) begin
          queue_pixel(empty_id[0], 1'b1, PIXEL_SAMPLES);
        end
        queue_pixel(traffic_id, 1'b0, PIXEL_SAMPLES);
        if (queued) begin
          queue_pixel(empty_id[1], 1'b1, PIXEL_SAMPLES);
        end
        open_clean();
        cycles = 0;
        while (!started && cycles < RECORD_LIMIT) begin
          @(posedge clk_fab);
          cycles++;
        end
        if (!started) begin
          fail($sformatf("the first record of pixel 0x%03h never reaches the detection FIFO", watch_id));
          record_watch = 0;
          start_failed = 1;
          started = 1;
        end

        // The stall ends on time whatever the resets do
        if (transfer != T_RECORD) begin
          repeat (queued ? QUEUE_STALL_CYCLES : STALL_CYCLES) begin
            @(posedge clk_fab);
          end
          #(HOLD_PS);
          m_axis_tready = 1'b1;
        end
        cycles = 0;
        while (!cut && !(traffic_done && (!queued || empty_seen[1])) && cycles < RECORD_LIMIT) begin
          @(posedge clk_fab);
          cycles++;
        end
        if (!cut) begin
          if (traffic_done && (!queued || empty_seen[1])) begin
            mark_end();
          end else begin
            fail("the transfer's records never leave the stream port");
          end
        end
      end
    endcase
  endtask

  // Resets
  longint last_release;
  int     reset_phase = 0;
  int     case_count = 0;

  task automatic wait_until(input longint at);
    if ($time < at) begin
      #(at - $time);
    end
  endtask

  // Reset edges are moved at least 100 ps away from every rising clock edge.
  // An asynchronous input on a clock edge would leave it to the simulator's
  // event order whether that edge sees it, and the bench's counts of edges
  // and the first address phase after rst_fab_n assume a known order.
  function automatic bit near_edge(input longint at, input int offset, input int period);
    longint phase;
    phase = (at - 1 - offset) % period;
    return phase < 100 || phase > period - 100;
  endfunction

  function automatic longint clear_of_edges(input longint at);
    longint clear;
    clear = at;
    while (near_edge(clear, lr_offset_ps, LR_PERIOD_PS) || near_edge(clear, sr_offset_ps, SR_PERIOD_PS)
           || near_edge(clear, fab_offset_ps, FAB_PERIOD_PS)) begin
      clear += 23;
    end
    return clear;
  endfunction

  function automatic void assert_resets(input int kind);
    cut = 1;
    if (kind != R_FAB) begin
      rst_eng_n = 1'b0;
      eng_reset_hit = 1;
      eng_reset_edges = 0;
      pixels_closed = 0;
      rate_watch = 1;
      rate_watch_both = kind == R_BOTH;
    end
    if (kind != R_ENG) begin
      rst_fab_n = 1'b0;
      fab_reset_hit = 1;
      fab_reset_time = $time;
      packet_open = 0;
      ready_low = 1;
      ready_low_edges = 0;
      ready_low_cause = "the fabric reset";
    end
  endfunction

  task automatic reset_at(input int kind, input int offset, input bit tick_sr);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] marker;
    bit error;
    bit cut_short;
    int waits;
    int period;
    longint asserted;
    longint fab_release;
    bit read_first;
    int tries;

    wait (started);
    if (start_failed) begin
      return;
    end
    repeat (offset) begin
      if (kind == R_FAB) begin
        @(posedge clk_fab);
      end else if (tick_sr) begin
        @(posedge clk_sr);
      end else begin
        @(posedge clk_lr);
      end
    end
    period = kind == R_FAB ? FAB_PERIOD_PS : (tick_sr ? SR_PERIOD_PS : LR_PERIOD_PS);
    asserted = clear_of_edges($time + longint'(random_below(period)));
    reset_phase = int'(asserted - $time);
    wait_until(asserted);
    assert_resets(kind);
    #1;
    if (kind != R_ENG && (m_axis_tvalid || !ahb_hreadyout)) begin
      fail("m_axis_tvalid or ahb_hreadyout did not follow rst_fab_n at once");
    end

    // Engine reset in STATUS, and an engine read refused
    if (kind == R_ENG) begin
      wait_until(asserted + 16000);
      wait_bus_free();
      reg_read(ADDR_STATUS, status);
      if (!status[2]) begin
        fail($sformatf("STATUS.ENGINE_RESET low during the engine reset (0x%08h)", status));
      end
      ahb(1'b0, ADDR_PIXELS, '0, 1'b0, data, error, cut_short, waits);
      if (!error) begin
        fail("engine read during the engine reset did not get ERROR");
      end

      // Half the engine resets clear ENABLE while they are seen. The engine
      // may only take the bundle sent after the reset, so from here on
      // sample_ready must stay low until ENABLE is set again.
      if (random_below(2) == 1) begin
        reg_write(ADDR_CTRL, {30'd0, rate_requested, 1'b0});
        reg_read(ADDR_STATUS, status);
        if (status[2]) begin
          ready_low = 1;
          ready_low_edges = 5;
          ready_low_cause = "ENABLE was cleared during the engine reset";
        end
      end
    end

    // Accesses after the fabric reset
    // The first is offered as rst_fab_n rises, so it is taken on the first
    // edge. A register write must take effect, and a counter read must give
    // the count, or ERROR while the engine reset lasts. Their order is drawn.
    if (kind != R_ENG) begin
      fab_release = clear_of_edges(asserted + FAB_RESET_PS);
      wait_until(fab_release);
      if (bus_busy) begin
        fail("the transfer under test still holds the bus at the end of the fabric reset");
        wait_bus_free();
      end
      rst_fab_n = 1'b1;
      last_release = $time;
      marker = 32'h1_0000 + 32'(case_count % 4096);
      read_first = random_below(2) == 1;
      for (int access = 0; access < 2; access++) begin
        if ((access == 0) == read_first) begin
          ahb(1'b0, ADDR_PIXELS, '0, 1'b0, data, error, cut_short, waits);
          if (kind == R_BOTH && !error) begin
            fail($sformatf("counter read after the fabric reset gave 0x%08h while the engine reset lasts", data));
          end else if (kind == R_FAB && (error || data != 32'(pixels_closed))) begin
            fail($sformatf("PIXELS read after the fabric reset gave 0x%08h, error %0b, expected %0d",
                           data, error, pixels_closed));
          end
        end else begin
          ahb(1'b1, ADDR_THRESHOLD, marker, 1'b0, data, error, cut_short, waits);
          if (error || cut_short) begin
            fail("register write after the fabric reset did not get OKAY");
          end else if (access == 0 && waits != 4) begin
            fail($sformatf("first write after the fabric reset took %0d wait states, not 4", waits));
          end
        end
      end
    end

    // Counter reads after the engine reset
    // They get ERROR until the reset is no longer seen, and the first OKAY
    // must read zero.
    if (kind != R_FAB) begin
      wait_until(clear_of_edges(asserted + ENG_RESET_PS));
      rst_eng_n = 1'b1;
      last_release = $time;
      wait_bus_free();
      tries = 0;
      do begin
        ahb(1'b0, ADDR_PIXELS, '0, 1'b0, data, error, cut_short, waits);
        tries++;
      end while (error && tries < 40);
      if (error) begin
        fail("counter reads still get ERROR 40 reads after the engine reset");
      end else if (data != 32'h0) begin
        fail($sformatf("first counter read after the engine reset gave PIXELS = %0d", data));
      end
    end

    if (kind != R_ENG) begin
      reg_expect(ADDR_THRESHOLD, marker, "THRESHOLD after the write after the fabric reset");
      reg_expect(ADDR_BIN_CAP, BIN_CAP_CASE, "BIN_CAP after the fabric reset");
    end
  endtask

  // Recovery
  // STATUS settles and the rate follows the rules of the resets. A new
  // configuration with BIN_CAP = 1 must then reach the engine, so the clean
  // pixel gives only its first record, marked last.
  task automatic recover(input int kind, input int transfer, input bit rate);
    logic [31:0] status;
    logic [31:0] ctrl;
    int cycles;
    bit selected;

    if (kind == R_NONE) begin
      last_release = $time;
    end
    wait_bus_free();
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & STATUS_BUSY) == 0) begin
        break;
      end
      if ($time - last_release > longint'(SETTLE_LIMIT) * FAB_PERIOD_PS) begin
        fail($sformatf("STATUS still 0x%08h %0d clk_fab cycles after the release", status, SETTLE_LIMIT));
        break;
      end
    end
    cycles = int'(($time - last_release) / FAB_PERIOD_PS);
    if (cycles > transfer_settle) begin
      transfer_settle = cycles;
    end

    // Rate after the resets
    selected = status[0];
    reg_read(ADDR_CTRL, ctrl);
    if (ctrl[1] != selected) begin
      fail($sformatf("CTRL.RATE is %0b while STATUS.RATE_SELECTED is %0b", ctrl[1], selected));
    end
    case (kind)
      R_ENG: begin
        if (selected != rate_requested) begin
          fail($sformatf("rate %0b selected after the engine reset, %0b requested", selected, rate_requested));
        end
      end
      R_BOTH: begin
        if (selected) begin
          fail("short range selected after both resets");
        end
      end
      R_FAB: begin
        if (transfer != T_RATE && selected != rate) begin
          fail("the fabric reset switched the clock");
        end
      end
      default: begin
        if (selected != (transfer == T_RATE ? !rate : rate)) begin
          fail($sformatf("rate %0b selected after the transfer", selected));
        end
      end
    endcase
    rate_watch = 0;
    source_sr = selected;
    rate_requested = selected;

    // The engine reset leaves ENABLE set, and the bundle sent again raises
    // sample_ready with no write from us
    if (kind == R_ENG && ctrl[0]) begin
      cycles = 0;
      while (!sample_ready && cycles < 100) begin
        @(posedge clk_fab);
        cycles++;
      end
      #(HOLD_PS);
      if (!sample_ready) begin
        fail("sample_ready stays low after the engine reset although ENABLE is set");
      end
    end

    // New configuration
    reg_write(ADDR_THRESHOLD, THRESHOLD_CASE);
    reg_write(ADDR_BIN_CAP, BIN_CAP_RECOVERY);
    ready_low = 0;
    reg_write(ADDR_CTRL, {30'd0, selected, 1'b1});
    wait_clear(STATUS_CONFIG_BUSY, CONFIG_LIMIT, "configuration after the reset", status, cycles);

    // Clean pixel
    clean_active = 1;
    if (!clean_opened) begin
      queue_pixel(clean_id, 1'b0, PIXEL_SAMPLES);
    end else if (!source_paused(clean_id)) begin
      fail("the clean pixel was not stopped when the case ended");
    end else begin
      if (kind == R_ENG || kind == R_BOTH) begin
        queue_next = 0;
      end
      queue_stop[0] = PIXEL_SAMPLES;
    end
    cycles = 0;
    while (clean_count == 0 && cycles < RECORD_LIMIT) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (clean_count == 0 && queue_id.size() == 0) begin
      fail("no record of the clean pixel, although all its samples were taken");
    end else if (clean_count == 0) begin
      fail($sformatf("no record of the clean pixel (%0d of %0d samples taken)", queue_next, PIXEL_SAMPLES));
    end
    while (fab_edges - last_record_edge < QUIET_CYCLES) begin
      @(posedge clk_fab);
    end
    #(HOLD_PS);
    if (packet_open) begin
      fail($sformatf("packet of pixel 0x%03h left open", packet_id));
    end
    if (kind == R_ENG || kind == R_BOTH) begin
      reg_expect(ADDR_PIXELS, 32'd1, "PIXELS after the engine reset and the clean pixel");
      reg_expect(ADDR_ABORTS, 32'd0, "ABORTS after the engine reset and the clean pixel");
      reg_expect(ADDR_RECORDS, 32'd1, "RECORDS after the engine reset and the clean pixel");
    end
  endtask

  // Both resets well beyond their minimum lengths, as at power-up, so that a
  // failed case leaves nothing behind for the next
  task automatic full_reset();
    logic [31:0] status;
    int cycles;
    rst_eng_n = 1'b0;
    rst_fab_n = 1'b0;
    eng_reset_edges = 0;
    queue_id.delete();
    queue_zero.delete();
    queue_stop.delete();
    queue_next = 0;
    source_holding = 0;
    sample_valid = 1'b0;
    pixels_closed = 0;
    packet_open = 0;
    m_axis_tready = 1'b1;
    #(POWER_UP_RESET_PS);
    rst_fab_n = 1'b1;
    rst_eng_n = 1'b1;
    ready_low = 0;
    rate_watch = 0;
    source_sr = 0;
    rate_requested = 0;
    next_cycle();
    wait_clear(STATUS_BUSY | STATUS_RATE_SELECTED, SETTLE_LIMIT, "full reset", status, cycles);
  endtask

  // One case with its reset and recovery
  int          failed_cases = 0;
  logic [11:0] id_base;

  function automatic string case_label(input int transfer, input bit rate);
    if (transfer == T_RATE) begin
      return {"rate ", range_name[rate], "->", range_name[!rate]};
    end
    return {transfer_name[transfer], " ", range_name[rate]};
  endfunction

  task automatic run_case(input int transfer, input bit rate, input int kind, input int offset);
    string label;
    case_errors = 0;
    case_count++;
    traffic_id = id_base + 12'(4 * case_count);
    clean_id = traffic_id + 12'd1;
    empty_id[0] = traffic_id + 12'd2;
    empty_id[1] = traffic_id + 12'd3;
    empty_seen[0] = 0;
    empty_seen[1] = 0;
    queued = 0;
    clean_opened = 0;
    entered.delete();
    traffic_position = 0;
    traffic_first_seen = 0;
    traffic_done = 0;
    traffic_seen = "";
    clean_count = 0;
    eng_reset_hit = 0;
    fab_reset_hit = 0;
    flushed = 0;
    slice_count = 0;
    slice_next = 0;
    cut = 0;
    started = 0;
    start_failed = 0;

    setup(rate);
    if (transfer == T_CONFIG || transfer == T_READ) begin
      open_clean();
      wait_paused();
    end
    fork
      run_transfer(transfer, rate);
      begin
        if (kind != R_NONE) begin
          reset_at(kind, offset, rate);
        end
      end
    join
    recover(kind, transfer, rate);
    traffic_active = 0;
    clean_active = 0;

    label = case_label(transfer, rate);
    if (transfer >= T_RECORD) begin
      label = {label, ", stream ", traffic_seen == "" ? "-" : traffic_seen};
    end
    if (kind == R_NONE) begin
      $display("case %0d %s, no reset: %s", case_count, label, result_name[case_errors != 0]);
    end else begin
      $display("case %0d %s, %s at +%0d cycles +%0d ps: %s", case_count, label, reset_name[kind], offset,
               reset_phase, result_name[case_errors != 0]);
    end
    if (case_errors != 0) begin
      failed_cases++;
      full_reset();
    end
  endtask

  // Sweep of one transfer
  int total_cases = 0;

  task automatic sweep(input int transfer, input bit rate);
    int fab_cycles;
    int eng_cycles;
    int tick_cycles;
    int limit;
    string label;

    if (failed_cases >= MAX_FAILED_CASES) begin
      return;
    end
    transfer_settle = 0;
    run_case(transfer, rate, R_NONE, 0);
    total_cases++;
    fab_cycles = int'(end_fab - start_fab);
    eng_cycles = int'(end_eng - start_eng);
    tick_cycles = int'(rate ? end_sr - start_sr : end_lr - start_lr);
    label = case_label(transfer, rate);
    $display("transfer %s: %0d clk_fab cycles, %0d clk_eng cycles (%0d of clk_%s)", label, fab_cycles,
             eng_cycles, tick_cycles, range_name[rate]);
    if (case_errors != 0) begin
      $display("transfer %s: not swept, it fails without a reset", label);
      return;
    end

    for (int kind = R_ENG; kind <= R_BOTH; kind++) begin
      limit = kind == R_FAB ? fab_cycles : tick_cycles;
      for (int offset = 0; offset <= limit; offset++) begin
        if (failed_cases >= MAX_FAILED_CASES) begin
          return;
        end
        run_case(transfer, rate, kind, offset);
        total_cases++;
      end
    end
    $display("transfer %s: slowest recovery %0d clk_fab cycles from the last release", label, transfer_settle);
  endtask

  // Main sequence
  initial begin
    string root;
    string only;
    logic [31:0] status;
    int cycles;
    bit range;

    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    read_files(root);
    if (errors != 0) begin
      $display("FAIL reset_sweep: case files");
      $finish;
    end
    id_base = 12'(random_below(4096));

    // Power-up with every flop random
    // The units' assertions wait until the reset has acted.
    $assertoff;
    #(POWER_UP_RESET_PS / 2);
    $asserton;
    #(POWER_UP_RESET_PS / 2);
    rst_fab_n = 1'b1;
    rst_eng_n = 1'b1;
    armed = 1;
    next_cycle();
    wait_clear(STATUS_BUSY | STATUS_RATE_SELECTED, SETTLE_LIMIT, "power-up", status, cycles);

    // Coefficient table, kept through every reset
    for (int t = 0; t < 256; t++) begin
      reg_write(ADDR_TABLE + 16'(8 * t), {15'h0, table_word[t][16:0]});
      reg_write(ADDR_TABLE + 16'(8 * t + 4), {15'h0, table_word[t][33:17]});
    end
    source_stray = 1;
    if (errors != 0) begin
      $display("FAIL reset_sweep: start-up");
      $finish;
    end

    // Odd seeds run the fixed-rate transfers in long range, even ones in short range
    range = seed % 2 == 0;
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    if (only == "" || only == "config") begin
      sweep(T_CONFIG, range);
    end
    if (only == "" || only == "readback") begin
      sweep(T_READ, range);
    end
    if (only == "" || only == "rate") begin
      sweep(T_RATE, 1'b0);
      sweep(T_RATE, 1'b1);
    end
    if (only == "" || only == "record") begin
      sweep(T_RECORD, range);
      sweep(T_STALLED, range);
    end
    if (only == "" || only == "queued") begin
      sweep(T_QUEUED, range);
    end

    if (failed_cases == 0 && errors == 0) begin
      $display("PASS reset_sweep: %0d cases", total_cases);
    end else begin
      $display("FAIL reset_sweep: %0d of %0d cases failed, %0d errors", failed_cases, total_cases, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 20000;
    end
    #(limit_us * 1000000);
    fail("watchdog");
    $display("FAIL reset_sweep: watchdog after %0d us, %0d cases run", limit_us, case_count);
    $finish;
  end

endmodule

// Self-checking top-level testbench of courser_fft, run once per +test=NAME
module courser_fft_tb #(
  parameter int LANE_GROUPS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  // Sizes
  localparam int MAX_BEATS = 262144;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_PIXELS = 1024;
  localparam int MAX_BANKS = 32;
  localparam int PIXEL_SAMPLES = 1024;

  // clk_eng cycles from a pixel's last sample to its last record, for a
  // pixel of at most LANE_GROUPS flagged bins
  localparam real LATENCY_LIMIT = 2600.0;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_BIN_CAP = 16'h0010;
  localparam logic [15:0] ADDR_PIXELS = 16'h0020;
  localparam logic [15:0] ADDR_ABORTS = 16'h0024;
  localparam logic [15:0] ADDR_DROPPED_SAMPLES = 16'h0028;
  localparam logic [15:0] ADDR_DROPPED_BINS = 16'h002C;
  localparam logic [15:0] ADDR_RECORDS = 16'h0030;
  localparam logic [15:0] ADDR_COARSE = 16'h0100;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;

  localparam logic [31:0] BLOCK_ID = 32'h43464654;
  localparam logic [31:0] THRESHOLD_RESET = 32'h400;
  localparam logic [31:0] BIN_CAP_RESET = 32'd64;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_RATE = 32'h2;
  localparam logic [31:0] CTRL_ABORT = 32'h100;

  localparam logic [31:0] STATUS_RATE_SELECTED = 32'h1;
  localparam logic [31:0] STATUS_SWITCHING = 32'h2;
  localparam logic [31:0] STATUS_ENGINE_RESET = 32'h4;
  localparam logic [31:0] STATUS_CONFIG_BUSY = 32'h8;

  // Minimum reset lengths and waits, in ns
  localparam real FAB_RESET_NS = 32.0;
  localparam real SR_PERIOD_NS = 1.25;
  localparam real FAB_PERIOD_NS = 2.0;
  localparam real STALL_NS = 20000.0;
  localparam int E_WAIT_LIMIT = 40;

  // Inputs change this long after the clock edge, so that a design clock
  // derived from the port clock never sees them on the same edge
  localparam real HOLD_NS = 0.05;

  // Stream ready patterns
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_UNTIL_OPEN, READY_SPARSE} ready_mode_t;

  // Ports
  logic        clk_lr;
  logic        clk_sr;
  logic        clk_fab;
  logic        clk_scan;
  logic        rst_eng_n;
  logic        rst_fab_n;

  logic        sample_valid;
  logic        sample_ready;
  logic [15:0] sample_data;
  logic        sample_pixel_start;
  logic [11:0] sample_pixel_id;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // The sign-off bench may not override the design's parameters, so the
  // latency check passes LANE_GROUPS to dut in its own copy of this file
  courser_fft dut (.*);

  // One subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  // Run settings
  string test_name;
  string case_root;
  real   lr_period_ns;
  real   eng_reset_ns;
  int    errors;
  bit    finished;

  // Checks are armed once the first reset has acted
  bit port_checks = 0;
  bit stream_checks = 0;
  bit ahb_checks = 0;
  bit ready_must_stay_low = 0;
  bit check_e_waits = 0;
  realtime last_progress;

  // Failure report
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20 && !finished) begin
      finished = 1;
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Clocks. Rising edges fall at a fixed first edge plus whole periods, and
  // the idle check predicts edges from these.
  localparam real LR_FIRST_NS = 0.113;
  localparam real SR_FIRST_NS = 0.371;
  localparam real FAB_FIRST_NS = 0.757;
  real lr_edge_period_ns;

  initial begin
    int period_ps;
    int high_ps;
    lr_period_ns = 0.8333;
    if ($value$plusargs("period_ns=%f", lr_period_ns)) begin
      if (lr_period_ns <= 0.1) begin
        lr_period_ns = 0.8333;
      end
    end
    period_ps = int'(lr_period_ns * 1000.0);
    high_ps = (period_ps + 1) / 2;
    lr_edge_period_ns = period_ps * 0.001;
    clk_lr = 1'b0;
    #(LR_FIRST_NS);
    forever begin
      clk_lr = 1'b1;
      #(high_ps * 0.001);
      clk_lr = 1'b0;
      #((period_ps - high_ps) * 0.001);
    end
  end

  initial begin
    clk_sr = 1'b0;
    #(SR_FIRST_NS);
    forever begin
      clk_sr = 1'b1;
      #(SR_PERIOD_NS / 2.0);
      clk_sr = 1'b0;
      #(SR_PERIOD_NS / 2.0);
    end
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_FIRST_NS);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // Scan never shifts: clk_scan stays low, and test_mode rises only in the
  // rate test to show that clk_eng then stops
  initial begin
    clk_scan = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
  end

  // Case files

  logic [31:0] case_config [0:7];
  logic [31:0] case_beat [0:MAX_BEATS-1];
  logic [64:0] case_record [0:MAX_RECORDS-1];
  logic [31:0] case_coarse [0:63];
  logic [33:0] table_word [0:255];
  int          case_beats;
  int          case_records;
  string       case_name;

  // Idle cycles ahead of each pixel start, for cases with gaps.memh
  int          case_gap [0:MAX_PIXELS-1];
  int          case_gaps;
  int          start_index;

  // Configuration write of each closed pixel, for cases with writes.memh,
  // and the held bank after each closed pixel, for cases with banks.memh
  logic [31:0] case_write [0:MAX_PIXELS-1];
  logic [23:0] case_bank [0:64*MAX_BANKS-1];

  // Every file is checked for its length, since a missing file only warns
  task automatic read_case(input string name);
    case_name = name;
    for (int i = 0; i < 8; i++) begin
      case_config[i] = '1;
    end
    $readmemh({case_root, "/", name, "/config.memh"}, case_config);
    if (case_config[7] === '1 || case_config[2] > MAX_BEATS || case_config[3] > MAX_RECORDS) begin
      fail($sformatf("case %s: config.memh missing or unreadable", name));
      finish_run();
      return;
    end
    case_beats = int'(case_config[2]);
    case_records = int'(case_config[3]);
    case_gaps = 0;

    for (int i = 0; i <= case_beats && i < MAX_BEATS; i++) begin
      case_beat[i] = '1;
    end
    $readmemh({case_root, "/", name, "/beats.memh"}, case_beat);
    for (int i = 0; i <= case_records && i < MAX_RECORDS; i++) begin
      case_record[i] = '1;
    end
    $readmemh({case_root, "/", name, "/records.memh"}, case_record);
    for (int i = 0; i < 64; i++) begin
      case_coarse[i] = '1;
    end
    $readmemh({case_root, "/", name, "/coarse.memh"}, case_coarse);

    if (case_beats == 0 || case_beat[case_beats-1] === '1 || case_beat[case_beats] !== '1) begin
      fail($sformatf("case %s: beats.memh does not hold %0d beats", name, case_beats));
      finish_run();
      return;
    end
    if (case_records == 0 || case_record[case_records-1] === '1 || case_record[case_records] !== '1) begin
      fail($sformatf("case %s: records.memh does not hold %0d records", name, case_records));
      finish_run();
      return;
    end
    if (case_coarse[63] === '1) begin
      fail($sformatf("case %s: coarse.memh does not hold 64 bins", name));
      finish_run();
      return;
    end
    $display("case %s: %0d beats, %0d records, threshold 0x%0h, bin cap %0d",
             name, case_beats, case_records, case_config[0], case_config[1]);
  endtask

  // One gap per pixel start of the loaded case
  task automatic read_gaps();
    logic [15:0] gap [0:MAX_PIXELS];
    int starts;
    starts = 0;
    for (int i = 0; i < case_beats; i++) begin
      starts += int'(case_beat[i][28]);
    end
    for (int i = 0; i <= MAX_PIXELS; i++) begin
      gap[i] = '1;
    end
    $readmemh({case_root, "/", case_name, "/gaps.memh"}, gap);
    if (starts == 0 || starts >= MAX_PIXELS || gap[starts-1] === '1 || gap[starts] !== '1) begin
      fail($sformatf("case %s: gaps.memh does not hold %0d gaps", case_name, starts));
      finish_run();
      return;
    end
    for (int i = 0; i < starts; i++) begin
      case_gap[i] = int'(gap[i]);
    end
    case_gaps = starts;
    start_index = 0;
  endtask

  task automatic read_writes();
    int pixels;
    pixels = int'(case_config[4]);
    for (int i = 0; i <= pixels && i < MAX_PIXELS; i++) begin
      case_write[i] = '1;
    end
    $readmemh({case_root, "/", case_name, "/writes.memh"}, case_write);
    if (pixels == 0 || pixels >= MAX_PIXELS || case_write[pixels-1] === '1 || case_write[pixels] !== '1) begin
      fail($sformatf("case %s: writes.memh does not hold %0d writes", case_name, pixels));
      finish_run();
    end
  endtask

  task automatic read_banks();
    int words;
    words = 64 * int'(case_config[4]);
    for (int i = 0; i <= words && i < 64 * MAX_BANKS; i++) begin
      case_bank[i] = '1;
    end
    $readmemh({case_root, "/", case_name, "/banks.memh"}, case_bank);
    if (words == 0 || words >= 64 * MAX_BANKS || case_bank[words-1] === '1 || case_bank[words] !== '1) begin
      fail($sformatf("case %s: banks.memh does not hold %0d words", case_name, words));
      finish_run();
    end
  endtask

  task automatic read_table();
    for (int t = 0; t < 256; t++) begin
      table_word[t] = '1;
    end
    $readmemh({case_root, "/table.memh"}, table_word);
    for (int t = 0; t < 256; t++) begin
      if (table_word[t] === '1) begin
        fail("table.memh missing or shorter than 256 entries");
        finish_run();
        return;
      end
    end
  endtask

  // Sample source and ingress bookkeeping

  logic [31:0] source_beat [0:MAX_BEATS-1];
  int          source_idle [0:MAX_BEATS-1];
  int          source_count;
  int          source_next;
  int          source_limit;
  int          source_gap_pct;
  bit          source_rate;
  int          beats_taken;

  // What ingress holds, from the beats taken since the last engine reset
  bit          model_open;
  int          model_samples;
  logic [11:0] model_id;
  int          model_pixels;
  int          model_aborts;
  int          model_dropped;

  // Pixel starts and closes, for the figures
  int          start_count;
  realtime     start_time [0:MAX_PIXELS-1];
  int          close_count;
  realtime     close_time [0:MAX_PIXELS-1];
  logic [11:0] close_id [0:MAX_PIXELS-1];

  // Pixels of traffic whose records are checked by framing only, and of the clean case after it
  logic [11:0] old_id [0:MAX_PIXELS-1];
  int          old_count;
  logic [11:0] clean_id [0:MAX_PIXELS-1];
  int          clean_count;

  function automatic void model_reset();
    model_open = 0;
    model_samples = 0;
    model_pixels = 0;
    model_aborts = 0;
    model_dropped = 0;
  endfunction

  function automatic void model_beat(input logic [31:0] beat);
    if (beat[28]) begin
      if (model_open) begin
        model_aborts++;
      end
      model_open = 1;
      model_samples = 1;
      model_id = beat[27:16];
      if (start_count < MAX_PIXELS) begin
        start_time[start_count] = $realtime;
      end
      start_count++;
    end else if (model_open) begin
      model_samples++;
      if (model_samples == PIXEL_SAMPLES) begin
        model_open = 0;
        model_pixels++;
        if (close_count < MAX_PIXELS) begin
          close_time[close_count] = $realtime;
          close_id[close_count] = model_id;
        end
        close_count++;
      end
    end else begin
      model_dropped++;
    end
  endfunction

  function automatic void model_abort();
    if (model_open) begin
      model_open = 0;
      model_aborts++;
    end
  endfunction

  // Appends the beats of the loaded case, with pixel IDs XORed by id_mask
  task automatic queue_beats(input logic [11:0] id_mask, input bit framing_only);
    logic [31:0] beat;
    for (int i = 0; i < case_beats; i++) begin
      beat = case_beat[i];
      beat[27:16] = beat[27:16] ^ id_mask;
      if (framing_only && beat[28] && old_count < MAX_PIXELS) begin
        old_id[old_count] = beat[27:16];
        old_count++;
      end
      if (source_count >= MAX_BEATS) begin
        fail("source queue overflow");
        finish_run();
        return;
      end
      source_beat[source_count] = beat;
      source_idle[source_count] = 0;
      if (beat[28] && case_gaps > 0) begin
        source_idle[source_count] = case_gap[start_index];
        start_index++;
      end
      source_count++;
    end
  endtask

  // Picks a mask that keeps the traffic's pixel IDs apart from those of the clean case
  function automatic logic [11:0] id_mask_apart();
    logic [11:0] mask;
    bit clash;
    mask = 12'h000;
    for (int m = 1; m < 4096; m++) begin
      clash = 0;
      for (int i = 0; i < old_count; i++) begin
        for (int j = 0; j < clean_count; j++) begin
          if ((old_id[i] ^ 12'(m)) == clean_id[j]) begin
            clash = 1;
          end
        end
      end
      if (!clash) begin
        mask = 12'(m);
        break;
      end
    end
    return mask;
  endfunction

  task automatic note_clean_ids(input string name);
    read_case(name);
    clean_count = 0;
    for (int i = 0; i < case_beats; i++) begin
      if (case_beat[i][28] && clean_count < MAX_PIXELS) begin
        clean_id[clean_count] = case_beat[i][27:16];
        clean_count++;
      end
    end
  endtask

  // Source: holds each beat until it is taken, on the selected clock, and
  // stays idle for source_idle cycles ahead of a beat
  int eng_reset_edges;

  initial begin
    bit holding;
    logic [31:0] beat;
    int idle;
    holding = 0;
    idle = 0;
    beat = '0;
    eng_reset_edges = 0;
    sample_valid = 1'b0;
    sample_data = '0;
    sample_pixel_start = 1'b0;
    sample_pixel_id = '0;
    forever begin
      if (source_rate) begin
        @(posedge clk_sr);
      end else begin
        @(posedge clk_lr);
      end

      if (port_checks) begin
        // The reset reaches sample_ready through a two-stage synchronizer and
        // the port reset flop, so beats may still be taken up to the fourth edge
        if (!rst_eng_n) begin
          eng_reset_edges++;
          if (eng_reset_edges > 4 && sample_ready) begin
            fail("sample_ready high while rst_eng_n is low");
          end
        end else begin
          eng_reset_edges = 0;
        end
        if (ready_must_stay_low && sample_ready) begin
          fail("sample_ready high before software set ENABLE");
        end
      end

      // With test_mode high and clk_scan stopped, clk_eng has no edge
      if (sample_valid && sample_ready && port_checks && !test_mode) begin
        if (rst_eng_n) begin
          model_beat(beat);
        end
        beats_taken++;
        last_progress = $realtime;
        holding = 0;
      end

      if (!holding && source_next < source_count && source_next < source_limit) begin
        if (idle < source_idle[source_next]) begin
          idle++;
        end else if (source_gap_pct == 0 || $urandom_range(99) >= source_gap_pct) begin
          beat = source_beat[source_next];
          source_next++;
          holding = 1;
          idle = 0;
        end
      end

      #(HOLD_NS);
      sample_valid = holding;
      if (holding) begin
        sample_data = beat[15:0];
        sample_pixel_start = beat[28];
        sample_pixel_id = beat[27:16];
      end else begin
        sample_data = 16'($urandom);
        sample_pixel_start = 1'($urandom);
        sample_pixel_id = 12'($urandom);
      end
    end
  end

  // sample_ready may change only on a rising edge of the selected clock
  realtime lr_edge;
  realtime sr_edge;

  always @(posedge clk_lr) begin
    lr_edge = $realtime;
  end

  always @(posedge clk_sr) begin
    sr_edge = $realtime;
  end

  always @(sample_ready) begin
    if (port_checks) begin
      if ($realtime != (source_rate ? sr_edge : lr_edge)) begin
        fail($sformatf("sample_ready changed to %0b away from a rising edge of %s",
                       sample_ready, source_rate ? "clk_sr" : "clk_lr"));
      end
    end
  end

  // Stream sink and record checks

  ready_mode_t ready_mode;
  int          ready_pct;

  // READY_SPARSE raises m_axis_tready for one cycle in every ready_period
  int          ready_period;
  int          ready_count;

  // Exact checks against records.memh, or framing checks for traffic cut by a reset
  bit          exact_mode;
  int          exp_index;
  logic [11:0] case_id_mask;
  int          records_seen;
  realtime     last_record;

  bit          packet_open;
  logic [11:0] packet_id;
  bit          packet_eng_reset;
  int          old_next;

  bit          eng_released;
  bit          eng_release_pending;
  bit          release_offer_valid;
  logic [64:0] release_offer;

  // Figures of the workload
  bit          measure;
  int          tlast_count;
  real         worst_latency;
  int          packet_records;
  real         first_latency;

  function automatic void check_format(input logic [64:0] beat);
    logic [63:0] record;
    int bin;
    int fine;
    bit edge_bin;
    record = beat[63:0];
    if (record[6:4] != 3'b000) begin
      fail($sformatf("record %017h has reserved bits set", beat));
    end
    if (record[3]) begin
      if (record[51:0] != 52'h8 || !beat[64]) begin
        fail($sformatf("ABORTED record %017h is malformed", beat));
      end
    end else if (record[0]) begin
      if (record[51:3] != '0 || record[1] || !beat[64]) begin
        fail($sformatf("EMPTY record %017h is malformed", beat));
      end
    end else begin
      bin = int'(record[51:46]);
      fine = int'(record[45:37]);
      edge_bin = (fine == 8 * bin - 4) || (fine == 8 * bin + 3);
      if (bin == 0 || fine < 8 * bin - 4 || fine > 8 * bin + 3) begin
        fail($sformatf("record %017h: FINE_BIN %0d outside COARSE_BIN %0d", beat, fine, bin));
      end
      if (record[28:23] > 6'd47) begin
        fail($sformatf("record %017h: EXPONENT above 47", beat));
      end
      if (record[1] != edge_bin) begin
        fail($sformatf("record %017h: EDGE does not match FINE_BIN", beat));
      end
      if (record[1] && record[36:29] != 8'h00) begin
        fail($sformatf("record %017h: EDGE with a FRACTION", beat));
      end
    end
  endfunction

  function automatic void check_framing(input logic [64:0] beat);
    logic [11:0] id;
    bit found;
    id = beat[63:52];
    if (!packet_open) begin
      if (beat[3]) begin
        fail($sformatf("ABORTED record %017h with no packet open", beat));
        return;
      end
      if (eng_released) begin
        if (release_offer_valid && beat == release_offer) begin
          release_offer_valid = 0;
        end else begin
          fail($sformatf("record %017h of a discarded pixel left after the engine reset", beat));
        end
      end
      found = 0;
      for (int j = old_next; j < old_count; j++) begin
        if (old_id[j] == id) begin
          old_next = j + 1;
          found = 1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("record %017h does not start a packet of a later pixel", beat));
      end
    end else begin
      if (id != packet_id) begin
        fail($sformatf("record %017h inside the packet of pixel 0x%03h", beat, packet_id));
      end
      if (beat[3]) begin
        if (!packet_eng_reset) begin
          fail($sformatf("ABORTED record %017h with no engine reset", beat));
        end
      end else if (eng_released) begin
        if (release_offer_valid && beat == release_offer) begin
          release_offer_valid = 0;
        end else begin
          fail($sformatf("record %017h of a discarded pixel left after the engine reset", beat));
        end
      end
    end
  endfunction

  function automatic void record_taken(input logic [64:0] beat);
    logic [64:0] expected;
    real latency;
    records_seen++;
    if (!exact_mode) begin
      $display("%0.3f ns: record %017h after traffic that a reset cut", $realtime, beat);
    end
    last_progress = $realtime;
    last_record = $realtime;
    check_format(beat);

    if (exact_mode) begin
      if (exp_index >= case_records) begin
        fail($sformatf("record %017h after the last record of case %s", beat, case_name));
      end else begin
        expected = case_record[exp_index];
        expected[63:52] = expected[63:52] ^ case_id_mask;
        if (beat !== expected) begin
          fail($sformatf("case %s record %0d is %017h, expected %017h",
                         case_name, exp_index, beat, expected));
        end
        exp_index++;
      end
    end else begin
      check_framing(beat);
    end

    // Time in clk_eng cycles from a pixel's last sample to its first and
    // last records, and the worst over the pixels
    if (measure) begin
      if (tlast_count < close_count && tlast_count < MAX_PIXELS) begin
        latency = ($realtime - close_time[tlast_count]) / (source_rate ? SR_PERIOD_NS : lr_period_ns);
      end else begin
        latency = 0.0;
        fail($sformatf("record %017h before its pixel closed", beat));
      end
      if (!packet_open) begin
        packet_records = 0;
        first_latency = latency;
      end
      packet_records++;
    end
    if (measure && beat[64]) begin
      if (tlast_count < close_count && tlast_count < MAX_PIXELS) begin
        if (close_id[tlast_count] != beat[63:52]) begin
          fail($sformatf("last record %017h does not belong to pixel 0x%03h", beat, close_id[tlast_count]));
        end
        $display("%0.3f ns: pixel 0x%03h latency %0.1f cycles, %0d records, first after %0.1f",
                 $realtime, beat[63:52], latency, packet_records, first_latency);
        if (packet_records > LANE_GROUPS) begin
          fail($sformatf("pixel 0x%03h has %0d records, more than LANE_GROUPS, so its latency has no bound",
                         beat[63:52], packet_records));
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
      tlast_count++;
    end

    if (beat[64]) begin
      packet_open = 0;
      packet_eng_reset = 0;
    end else begin
      packet_open = 1;
      packet_id = beat[63:52];
      if (ready_mode == READY_UNTIL_OPEN) begin
        ready_mode = READY_LOW;
      end
    end
  endfunction

  initial begin
    bit held;
    logic [64:0] held_beat;
    logic [64:0] beat;
    held = 0;
    held_beat = '0;
    m_axis_tready = 1'b0;
    forever begin
      @(posedge clk_fab);
      beat = {m_axis_tlast, m_axis_tdata};
      if (stream_checks) begin
        if (!rst_fab_n) begin
          if (m_axis_tvalid) begin
            fail("m_axis_tvalid high while rst_fab_n is low");
          end
          held = 0;
        end else begin
          if (held && !(m_axis_tvalid && beat === held_beat)) begin
            fail($sformatf("stream beat %017h withdrawn or changed before it was taken", held_beat));
          end
          if (eng_release_pending) begin
            eng_release_pending = 0;
            eng_released = 1;
            release_offer_valid = m_axis_tvalid;
            release_offer = beat;
          end
          if (m_axis_tvalid && m_axis_tready) begin
            record_taken(beat);
          end
          held = m_axis_tvalid && !m_axis_tready;
          held_beat = beat;
        end
      end

      #(HOLD_NS);
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_LOW: m_axis_tready = 1'b0;
        READY_UNTIL_OPEN: m_axis_tready = 1'b1;
        READY_SPARSE: begin
          ready_count++;
          m_axis_tready = ready_count % ready_period == 0;
        end
        default: begin
          if ($urandom_range(99) < 30) begin
            m_axis_tready = ($urandom_range(99) < ready_pct);
          end
        end
      endcase
    end
  end

  // AHB-Lite manager

  bit ahb_data_phase;
  bit ahb_data_read;
  int ahb_waits;

  initial begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_data_phase = 0;
    ahb_data_read = 0;
  end

  // HRESP outside a data phase, and HRDATA outside a read's data phase, must be zero
  always @(posedge clk_fab) begin
    if (ahb_checks && rst_fab_n) begin
      if (!ahb_data_read && ahb_hrdata != 32'h0) begin
        fail($sformatf("ahb_hrdata is 0x%08h outside the data phase of a read", ahb_hrdata));
      end
      if (!ahb_data_phase && ahb_hresp) begin
        fail("ahb_hresp high outside a data phase");
      end
    end
  end

  // Transfers run in one process; tasks post a request and wait for its end
  bit          request_valid;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  int          request_check;
  logic [31:0] request_expected;
  string       request_name;
  bit          response_done;
  logic [31:0] response_data;
  bit          response_error;
  realtime     request_accept;

  // What the response must be
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  function automatic bit engine_address(input logic [15:0] address);
    return (address >= ADDR_PIXELS && address <= ADDR_RECORDS)
        || (address >= ADDR_COARSE && address < ADDR_COARSE + 16'h100);
  endfunction

  // One single transfer at a time; the ERROR response must take two cycles
  initial begin
    int cycles;
    request_valid = 0;
    response_done = 0;
    forever begin
      wait (request_valid);
      #(HOLD_NS);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = request_address;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;

      cycles = 0;
      do begin
        @(posedge clk_fab);
        cycles++;
        if (cycles == 2000) begin
          fail($sformatf("AHB address phase at 0x%04h never accepted", request_address));
          finish_run();
        end
      end while (!ahb_hready);
      request_accept = $realtime;

      #(HOLD_NS);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 16'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
      ahb_hwdata = request_write ? request_wdata : $urandom;
      ahb_data_phase = 1;
      ahb_data_read = !request_write;

      ahb_waits = 0;
      response_error = 0;
      forever begin
        @(posedge clk_fab);
        if (ahb_hreadyout) begin
          if (ahb_hresp) begin
            fail($sformatf("one-cycle ERROR response at 0x%04h", request_address));
            response_error = 1;
          end
          break;
        end
        if (ahb_hresp) begin
          @(posedge clk_fab);
          if (!(ahb_hreadyout && ahb_hresp)) begin
            fail($sformatf("ERROR response at 0x%04h not completed in its second cycle", request_address));
          end
          response_error = 1;
          break;
        end
        ahb_waits++;
        if (ahb_waits == 2000) begin
          fail($sformatf("AHB data phase at 0x%04h never completed", request_address));
          finish_run();
        end
      end
      response_data = ahb_hrdata;

      // Read wait states
      if (!request_write && !response_error) begin
        if (ahb_waits < 1) begin
          fail($sformatf("read of 0x%04h without a wait state", request_address));
        end
        if (!engine_address(request_address) && request_address < ADDR_TABLE && ahb_waits != 1) begin
          fail($sformatf("register read of 0x%04h took %0d wait states, not one", request_address, ahb_waits));
        end
        if (engine_address(request_address) && check_e_waits && !source_rate && ahb_waits > E_WAIT_LIMIT) begin
          fail($sformatf("engine read of 0x%04h took %0d wait states in long range", request_address, ahb_waits));
        end
      end

      // Response
      if (request_check == CHECK_ERROR && !response_error) begin
        fail($sformatf("%s at 0x%04h (size %0d) did not get ERROR", request_name, request_address, request_size));
      end
      if ((request_check == CHECK_OKAY || request_check == CHECK_VALUE) && response_error) begin
        fail($sformatf("%s of 0x%04h got ERROR", request_write ? "write" : "read", request_address));
      end
      if (request_check == CHECK_VALUE && !response_error && response_data !== request_expected) begin
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", request_name, response_data, request_expected));
      end

      #(HOLD_NS);
      ahb_hwdata = $urandom;
      ahb_data_phase = 0;
      ahb_data_read = 0;
      request_valid = 0;
      response_done = 1;
    end
  end

  task automatic ahb_request(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             input logic [2:0] size, input int check, input logic [31:0] expected,
                             input string name);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_check = check;
    request_expected = expected;
    request_name = name;
    response_done = 0;
    request_valid = 1;
    wait (response_done);
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    ahb_request(write, address, wdata, size, CHECK_NONE, '0, "");
    rdata = response_data;
    error = response_error;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    ahb_request(1, address, data, 3'd2, CHECK_OKAY, '0, "");
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ahb_request(0, address, '0, 3'd2, CHECK_OKAY, '0, "");
    data = response_data;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    ahb_request(0, address, '0, 3'd2, CHECK_VALUE, expected, name);
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input string what);
    ahb_request(write, address, 32'h5A5A_0F0F, size, CHECK_ERROR, '0, what);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  // Polls STATUS until the masked bits equal value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == value) begin
        break;
      end
      polls++;
      if (polls * 12 > limit) begin
        fail($sformatf("%s: STATUS still 0x%08h after %0d clk_fab cycles", what, status, limit));
        break;
      end
      fab_cycles(8);
    end
  endtask

  task automatic wait_settled(input bit rate);
    logic [31:0] status;
    wait_status(STATUS_ENGINE_RESET | STATUS_SWITCHING | STATUS_CONFIG_BUSY | STATUS_RATE_SELECTED,
                rate ? STATUS_RATE_SELECTED : 32'h0, 4000, "settling", status);
  endtask

  // Run steps

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("%0.3f ns: %0d beats taken, %0d records taken", $realtime, beats_taken, records_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic startup();
    rst_eng_n = 1'b0;
    rst_fab_n = 1'b0;
    fork
      #(FAB_RESET_NS) rst_fab_n = 1'b1;
      #(eng_reset_ns) rst_eng_n = 1'b1;
    join
    @(posedge clk_fab);
    port_checks = 1;
    stream_checks = 1;
    ahb_checks = 1;
    last_progress = $realtime;
    wait_settled(0);
  endtask

  task automatic load_table();
    read_table();
    for (int t = 0; t < 256; t++) begin
      reg_write(ADDR_TABLE + 16'(8 * t), {15'h0, table_word[t][16:0]});
      reg_write(ADDR_TABLE + 16'(8 * t + 4), {15'h0, table_word[t][33:17]});
    end
  endtask

  task automatic configure(input logic [31:0] ctrl);
    logic [31:0] status;
    reg_write(ADDR_THRESHOLD, case_config[0]);
    reg_write(ADDR_BIN_CAP, case_config[1]);
    reg_write(ADDR_CTRL, ctrl);
    wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "configuration", status);
  endtask

  // Exact checks of the loaded case from its next record on
  task automatic expect_case();
    if (packet_open) begin
      fail($sformatf("packet of pixel 0x%03h still open when case %s starts", packet_id, case_name));
    end
    exact_mode = 1;
    exp_index = 0;
    eng_released = 0;
  endtask

  // Waits until the case's records are all out, then for any stray record
  task automatic wait_records();
    while (exp_index < case_records) begin
      @(posedge clk_fab);
      if ($realtime - last_progress > STALL_NS) begin
        fail($sformatf("case %s: stalled with %0d of %0d records and %0d of %0d beats taken",
                       case_name, exp_index, case_records, source_next, source_count));
        finish_run();
        return;
      end
    end
    fab_cycles(300);
  endtask

  // Waits until no record has left for the given number of clk_fab cycles
  task automatic wait_quiet(input int cycles);
    last_record = $realtime;
    while ($realtime - last_record < cycles * FAB_PERIOD_NS) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic wait_beats(input int count);
    while (beats_taken < count) begin
      @(posedge clk_fab);
      if ($realtime - last_progress > STALL_NS) begin
        fail($sformatf("stalled at %0d beats, waiting for %0d", beats_taken, count));
        finish_run();
        return;
      end
    end
  endtask

  task automatic wait_records_taken(input int count);
    while (exp_index < count) begin
      @(posedge clk_fab);
      if ($realtime - last_progress > STALL_NS) begin
        fail($sformatf("case %s: stalled with %0d of %0d records", case_name, exp_index, count));
        finish_run();
        return;
      end
    end
  endtask

  // Appends samples without a pixel start, each with a random ID
  task automatic queue_loose(input int count);
    for (int i = 0; i < count; i++) begin
      if (source_count >= MAX_BEATS) begin
        fail("source queue overflow");
        finish_run();
        return;
      end
      source_beat[source_count] = {4'h0, 12'($urandom), 16'($urandom)};
      source_count++;
    end
  endtask

  task automatic wait_offered();
    int cycles;
    cycles = 0;
    while (!(ready_mode == READY_LOW && m_axis_tvalid)) begin
      @(posedge clk_fab);
      cycles++;
      if (cycles > 20000) begin
        fail("no record offered in an open packet, so the reset scenario never arose");
        finish_run();
        return;
      end
    end
    fab_cycles(4);
  endtask

  task automatic check_counters(input int dropped_bins, input int records);
    logic [31:0] expected [5];
    string name [5];
    expected = '{model_pixels, model_aborts, model_dropped, dropped_bins, records};
    name = '{"PIXELS", "ABORTS", "DROPPED_SAMPLES", "DROPPED_BINS", "RECORDS"};
    check_e_waits = 1;
    for (int i = 0; i < 5; i++) begin
      reg_expect(ADDR_PIXELS + 16'(4 * i), expected[i], name[i]);
    end
    check_e_waits = 0;
  endtask

  // The bench's own count of the case must agree with config.memh
  task automatic check_case_counts(input int pixels, input int aborts, input int dropped);
    if (pixels != int'(case_config[4]) || aborts != int'(case_config[5]) || dropped != int'(case_config[6])) begin
      fail($sformatf("case %s: bench counted %0d pixels, %0d aborts, %0d dropped samples; config.memh says %0d, %0d, %0d",
                     case_name, pixels, aborts, dropped, case_config[4], case_config[5], case_config[6]));
    end
  endtask

  task automatic check_coarse();
    for (int b = 0; b < 64; b++) begin
      reg_expect(ADDR_COARSE + 16'(4 * b), {11'h0, case_coarse[b][20:0]}, $sformatf("COARSE[%0d]", b));
    end
  endtask

  // One case from startup to the counters
  task automatic run_case(input string name, input int gap_pct, input ready_mode_t mode, input bit figures);
    read_case(name);
    startup();
    load_table();
    configure(CTRL_ENABLE);
    source_gap_pct = gap_pct;
    ready_mode = mode;
    ready_pct = 60;
    measure = figures;
    expect_case();
    queue_beats(12'h000, 0);
    wait_records();
    check_case_counts(model_pixels, model_aborts, model_dropped);
    check_counters(int'(case_config[7]), case_records);
  endtask

  // A case with gaps.memh on an engine that has run other cases, whose
  // dropped bins and records the counters still hold
  task automatic run_paused(input string name, input bit rate, inout int dropped_bins, inout int records,
                            output real latency);
    int pixels;
    int aborts;
    int dropped;
    pixels = model_pixels;
    aborts = model_aborts;
    dropped = model_dropped;
    worst_latency = 0.0;
    read_case(name);
    read_gaps();
    configure((rate ? CTRL_RATE : 32'h0) | CTRL_ENABLE);
    expect_case();
    queue_beats(12'h000, 0);
    wait_records();
    check_case_counts(model_pixels - pixels, model_aborts - aborts, model_dropped - dropped);
    dropped_bins += int'(case_config[7]);
    records += case_records;
    check_counters(dropped_bins, records);
    latency = worst_latency;
    $display("case %s in %0s range: worst latency %0.1f cycles", name, rate ? "short" : "long", latency);
  endtask

  // Sustained workload, then the pause cases on the same engine. The rate
  // figure comes from the workload alone and the latency figure from all.
  task automatic test_workload();
    real per_pixel;
    real latency [4];
    real worst;
    int dropped_bins;
    int records;
    run_case("workload", 0, READY_ALWAYS, 1);
    if (start_count < 2 || tlast_count == 0) begin
      fail("too few pixels for the figures");
      return;
    end
    per_pixel = (start_time[start_count-1] - start_time[0]) / lr_period_ns / real'(start_count - 1);
    latency[0] = worst_latency;
    dropped_bins = int'(case_config[7]);
    records = case_records;

    // Source held off ahead of pixel starts, so the FFT's zero segment runs
    // while the next first segment completes, then the same behind an empty
    // pixel ahead of LANE_GROUPS flagged bins, in both rate modes
    run_paused("pauses", 0, dropped_bins, records, latency[1]);
    run_paused("pausebins2", 0, dropped_bins, records, latency[2]);
    switch_rate(1, beats_taken, beats_taken);
    run_paused("pausebins2", 1, dropped_bins, records, latency[3]);

    $display("worst latency %0.1f cycles in the workload, %0.1f in the pauses case, %0.1f and %0.1f in the pausebins case in long and short range",
             latency[0], latency[1], latency[2], latency[3]);
    worst = 0.0;
    foreach (latency[i]) begin
      if (latency[i] > worst) begin
        worst = latency[i];
      end
    end
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("latency %0.1f cycles, above %0.0f", worst, LATENCY_LIMIT));
    end
    $display("FIGURE cycles_per_pixel %0d", int'(per_pixel + 0.5));
    $display("FIGURE latency_cycles %0d", int'(worst + 0.5));
  endtask

  // LANE_GROUPS flagged bins behind a pause, in both rate modes, for a
  // build of the bench with another LANE_GROUPS
  task automatic test_latency_groups();
    real latency [2];
    int dropped_bins;
    int records;
    string name;
    name = $sformatf("pausebins%0d", LANE_GROUPS);
    startup();
    load_table();
    ready_mode = READY_ALWAYS;
    measure = 1;
    dropped_bins = 0;
    records = 0;
    run_paused(name, 0, dropped_bins, records, latency[0]);
    switch_rate(1, beats_taken, beats_taken);
    run_paused(name, 1, dropped_bins, records, latency[1]);
    if (tlast_count == 0) begin
      fail("no pixel measured");
    end
    $display("LANE_GROUPS %0d: worst latency %0.1f cycles in long range, %0.1f in short range",
             LANE_GROUPS, latency[0], latency[1]);
    foreach (latency[i]) begin
      if (latency[i] > LATENCY_LIMIT) begin
        fail($sformatf("latency %0.1f cycles in %0s range, above %0.0f", latency[i], i ? "short" : "long",
                       LATENCY_LIMIT));
      end
    end
  endtask

  // Ten samples of a new pixel follow the case and the source then stops. The
  // last pixel's records must still leave within the latency limit, so the
  // FFT may not wait for the next pixel's samples to drain it.
  task automatic test_flagrule_pause();
    read_case("flagrule");
    startup();
    load_table();
    configure(CTRL_ENABLE);
    source_gap_pct = 0;
    ready_mode = READY_ALWAYS;
    measure = 1;
    expect_case();
    queue_beats(12'h000, 0);
    for (int i = 0; i < 10; i++) begin
      source_beat[source_count] = {3'b000, i == 0, 12'hABC, 16'(i * 37)};
      source_count++;
    end
    wait_records();
    check_case_counts(model_pixels, model_aborts, model_dropped);
    check_counters(int'(case_config[7]), case_records);
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0.0f cycles with the next pixel paused", worst_latency));
    end
  endtask

  // Rate change: request, drain, report, then ENABLE from software
  task automatic switch_rate(input bit rate, input int pixel_end_a, input int pixel_end_b);
    logic [31:0] status;
    reg_write(ADDR_CTRL, (rate ? CTRL_RATE : 32'h0) | CTRL_ENABLE);
    reg_read(ADDR_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS.SWITCHING low right after the rate request (0x%08h)", status));
    end

    // A paused source resumes once the request has had time to reach clk_eng
    fab_cycles(16);
    source_limit = MAX_BEATS;
    wait_status(STATUS_SWITCHING, 32'h0, 40000, "rate change", status);
    if (status[0] != rate) begin
      fail($sformatf("STATUS.RATE_SELECTED is %0b after the switch", status[0]));
    end
    $display("%0.3f ns: switched to rate %0d after %0d beats", $realtime, rate, beats_taken);
    if (beats_taken != pixel_end_a && beats_taken != pixel_end_b) begin
      fail($sformatf("%0d beats taken before the switch, expected %0d%s", beats_taken, pixel_end_a,
                     pixel_end_b != pixel_end_a ? $sformatf(" or %0d", pixel_end_b) : ""));
    end
    if (model_open) begin
      fail("a pixel is still open after the switch");
    end
    ready_must_stay_low = 1;
    reg_expect(ADDR_CTRL, rate ? CTRL_RATE : 32'h0, "CTRL after the switch");
    fab_cycles(20);

    // Move the source, then enable
    source_rate = rate;
    fab_cycles(4);
    ready_must_stay_low = 0;
    reg_write(ADDR_CTRL, (rate ? CTRL_RATE : 32'h0) | CTRL_ENABLE);
    wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "enable after the switch", status);
  endtask

  // Engine reset of minimum length, alone or with the fabric reset; traffic
  // before it is retired after the beat on the port
  task automatic reset_pulse(input bit with_fabric, input bit rate);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] threshold;
    bit error;

    @(posedge clk_fab);
    #0.3;
    $display("%0.3f ns: %s reset, %0d beats taken, packet %s, record %s", $realtime,
             with_fabric ? "both" : "engine", beats_taken,
             packet_open ? $sformatf("of pixel 0x%03h open", packet_id) : "closed",
             m_axis_tvalid ? $sformatf("%017h offered", {m_axis_tlast, m_axis_tdata}) : "none offered");
    rst_eng_n = 1'b0;
    if (with_fabric) begin
      rst_fab_n = 1'b0;
      packet_open = 0;
    end
    packet_eng_reset = packet_open;
    eng_released = 0;
    model_reset();
    source_count = source_next;
    threshold = THRESHOLD_RESET;

    fork
      begin
        #(eng_reset_ns);
        rst_eng_n = 1'b1;
      end
      begin
        if (with_fabric) begin
          // Access in the first cycle after the fabric reset: an OKAY write must take effect
          #(FAB_RESET_NS);
          rst_fab_n = 1'b1;
          ahb_transfer(1, ADDR_THRESHOLD, 32'h0001_2345, 3'd2, data, error);
          threshold = error ? THRESHOLD_RESET : 32'h0001_2345;
        end else begin
          #16.0;
          reg_read(ADDR_STATUS, status);
          if (!status[2]) begin
            fail($sformatf("STATUS.ENGINE_RESET low during the engine reset (0x%08h)", status));
          end
          expect_error(0, ADDR_PIXELS, 3'd2, "engine read during the engine reset");

          // The ABORT request gets ERROR, but ENABLE = 0 is still written
          ahb_request(1, ADDR_CTRL, (rate ? CTRL_RATE : 32'h0) | CTRL_ABORT, 3'd2, CHECK_ERROR, '0,
                      "CTRL write with ABORT during the engine reset");
          ready_must_stay_low = 1;
        end
        if (rst_eng_n) begin
          fail("accesses inside the engine reset ran past its end");
        end
      end
    join

    // Access in the first cycle after the engine reset: ERROR, or the cleared counter
    eng_release_pending = 1;
    ahb_transfer(0, ADDR_PIXELS, '0, 3'd2, data, error);
    if (!error && data != 32'h0) begin
      fail($sformatf("PIXELS reads %0d right after the engine reset", data));
    end
    reg_expect(ADDR_ID, BLOCK_ID, "ID after the engine reset");
    if (with_fabric) begin
      reg_expect(ADDR_THRESHOLD, threshold, "THRESHOLD after a write in the first cycle after the fabric reset");
      reg_expect(ADDR_BIN_CAP, BIN_CAP_RESET, "BIN_CAP after the fabric reset");
    end

    // Rate restored
    wait_status(STATUS_ENGINE_RESET | STATUS_SWITCHING | STATUS_RATE_SELECTED,
                rate ? STATUS_RATE_SELECTED : 32'h0, 4000, "rate restore after the engine reset", status);
    reg_read(ADDR_CTRL, data);
    if (data != (rate ? CTRL_RATE : 32'h0)) begin
      fail($sformatf("CTRL reads 0x%08h after %s", data, with_fabric ? "both resets" : "the engine reset"));
    end
    if (!with_fabric) begin
      wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "configuration after the engine reset", status);
      fab_cycles(20);
      ready_must_stay_low = 0;
      reg_write(ADDR_CTRL, (rate ? CTRL_RATE : 32'h0) | CTRL_ENABLE);
    end
  endtask

  // Fabric reset of minimum length, with the stream stalled
  task automatic fabric_reset_pulse(input bit rate);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] threshold;
    bit error;

    @(posedge clk_fab);
    #0.3;
    $display("%0.3f ns: fabric reset, %0d beats taken, packet %s, record %s", $realtime, beats_taken,
             packet_open ? $sformatf("of pixel 0x%03h open", packet_id) : "closed",
             m_axis_tvalid ? $sformatf("%017h offered", {m_axis_tlast, m_axis_tdata}) : "none offered");
    rst_fab_n = 1'b0;
    packet_open = 0;
    packet_eng_reset = 0;
    source_count = source_next;
    #(FAB_RESET_NS);
    rst_fab_n = 1'b1;

    // Access in the first cycle after the reset: an OKAY write must take effect
    ahb_transfer(1, ADDR_THRESHOLD, 32'h0001_2345, 3'd2, data, error);
    threshold = error ? THRESHOLD_RESET : 32'h0001_2345;
    reg_expect(ADDR_THRESHOLD, threshold, "THRESHOLD after a write in the first cycle after the fabric reset");
    reg_expect(ADDR_BIN_CAP, BIN_CAP_RESET, "BIN_CAP after the fabric reset");
    reg_expect(ADDR_CTRL, rate ? CTRL_RATE : 32'h0, "CTRL after the fabric reset");
    wait_status(STATUS_CONFIG_BUSY | STATUS_SWITCHING | STATUS_ENGINE_RESET | STATUS_RATE_SELECTED,
                rate ? STATUS_RATE_SELECTED : 32'h0, 400, "fabric reset", status);
    fab_cycles(10);
    ready_must_stay_low = 1;
  endtask

  // Tests

  // The cap case, then the last segment case: bins 1 and 63, the DC bin,
  // equal powers, BIN_CAP on bins 30 to 32 and 62, an abort with 1,023
  // samples in, and all 32 odd bins flagged under BIN_CAP 32 and 45
  task automatic test_cap();
    int pixels;
    int aborts;
    int dropped;
    int dropped_bins;
    int records;
    run_case("cap", 0, READY_ALWAYS, 0);
    pixels = model_pixels;
    aborts = model_aborts;
    dropped = model_dropped;
    dropped_bins = int'(case_config[7]);
    records = case_records;
    read_case("lastsegment");
    read_writes();
    read_banks();
    configure(CTRL_ENABLE);
    expect_case();
    send_alone();
    check_case_counts(model_pixels - pixels, model_aborts - aborts, model_dropped - dropped);
    check_counters(dropped_bins + int'(case_config[7]), records + case_records);
    check_coarse();
  endtask

  // Full-rate pixels after the flagrule case, with COARSE reads around each
  // bank swap. The first start aborts the flagrule case's paused pixel.
  task automatic test_swap();
    int pixels;
    int aborts;
    int dropped;
    int dropped_bins;
    int records;
    int closed;
    pixels = model_pixels;
    aborts = model_aborts;
    dropped = model_dropped;
    dropped_bins = int'(case_config[7]);
    records = case_records;
    closed = close_count;
    measure = 0;
    read_case("swap");
    read_banks();
    configure(CTRL_ENABLE);
    expect_case();
    queue_beats(12'h000, 0);
    swap_reads(closed);
    wait_records();
    check_case_counts(model_pixels - pixels, model_aborts - aborts - 1, model_dropped - dropped);
    check_counters(dropped_bins + int'(case_config[7]), records + case_records);
  endtask

  logic [15:0] unmapped [10] = '{16'h0014, 16'h0018, 16'h001C, 16'h0034, 16'h00FC,
                                 16'h0200, 16'h0FFC, 16'h1800, 16'h2000, 16'hFFFC};

  logic [15:0] reset_address [10] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_THRESHOLD, ADDR_BIN_CAP,
                                      ADDR_PIXELS, ADDR_ABORTS, ADDR_DROPPED_SAMPLES, ADDR_DROPPED_BINS, ADDR_RECORDS};
  logic [31:0] reset_value [10] = '{BLOCK_ID, 32'h0, 32'h0, THRESHOLD_RESET, BIN_CAP_RESET,
                                    32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int pixels;
    int aborts;
    int dropped_bins;
    int records;

    read_case("cap");
    startup();
    check_e_waits = 1;

    // Reset values
    foreach (reset_address[i]) begin
      reg_expect(reset_address[i], reset_value[i], $sformatf("register 0x%04h after reset", reset_address[i]));
    end

    // Read and write
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(ADDR_THRESHOLD, 32'h001F_FFFF, "THRESHOLD after writing all ones");
    reg_write(ADDR_THRESHOLD, 32'h000A_BCDE);
    reg_expect(ADDR_THRESHOLD, 32'h000A_BCDE, "THRESHOLD");
    reg_write(ADDR_BIN_CAP, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIN_CAP, 32'h0000_007F, "BIN_CAP after writing all ones");
    reg_write(ADDR_BIN_CAP, 32'h0000_0025);
    reg_expect(ADDR_BIN_CAP, 32'h0000_0025, "BIN_CAP");
    wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "configuration", status);

    // Narrow transfers and unmapped addresses: ERROR and no effect
    expect_error(1, ADDR_THRESHOLD, 3'd0, "byte write");
    expect_error(1, ADDR_THRESHOLD, 3'd1, "halfword write");
    expect_error(0, ADDR_ID, 3'd0, "byte read");
    expect_error(0, ADDR_ID, 3'd1, "halfword read");
    expect_error(1, ADDR_CTRL, 3'd0, "byte write");
    reg_expect(ADDR_THRESHOLD, 32'h000A_BCDE, "THRESHOLD after narrow writes");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a narrow write");
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 3'd2, "read of an unmapped address");
      expect_error(1, unmapped[i], 3'd2, "write to an unmapped address");
    end
    reg_expect(ADDR_THRESHOLD, 32'h000A_BCDE, "THRESHOLD after unmapped writes");
    reg_expect(ADDR_BIN_CAP, 32'h0000_0025, "BIN_CAP after unmapped writes");

    // ID ignores writes, and table entries read as zero
    ahb_transfer(1, ADDR_ID, 32'h1234_5678, 3'd2, data, error);
    reg_expect(ADDR_ID, BLOCK_ID, "ID after a write");
    ahb_transfer(0, ADDR_TABLE, '0, 3'd2, data, error);
    if (error || data != 32'h0) begin
      fail($sformatf("TABLE_COS[0] read gave 0x%08h, error %0b", data, error));
    end
    ahb_transfer(0, ADDR_TABLE + 16'h7FC, '0, 3'd2, data, error);
    if (error || data != 32'h0) begin
      fail($sformatf("TABLE_SIN[255] read gave 0x%08h, error %0b", data, error));
    end

    // Table load while idle, then writes while enabled get ERROR and leave it intact.
    // CTRL.RATE written equal to the selection must not start a switch.
    load_table();
    configure(CTRL_ENABLE);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing CTRL.RATE equal to the selection");
    for (int t = 40; t < 56; t++) begin
      ahb_transfer(1, ADDR_TABLE + 16'(8 * t), 32'h0001_5555, 3'd2, data, error);
      expect_error(1, ADDR_TABLE + 16'(8 * t + 4), 3'd2, "table write while enabled");
    end

    // ABORT with no pixel open does nothing and reads back as zero
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_ABORT);
    reg_expect(ADDR_CTRL, CTRL_ENABLE, "CTRL after ABORT");
    reg_expect(ADDR_ABORTS, 32'h0, "ABORTS after ABORT with no pixel open");

    // ABORT of a source that stopped in mid-pixel
    for (int i = 0; i < 300; i++) begin
      source_beat[source_count] = {3'b000, i == 0, 12'h123, 16'(i * 97)};
      source_count++;
    end
    wait_beats(300);
    fab_cycles(20);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_ABORT);
    model_abort();
    reg_expect(ADDR_ABORTS, 32'h1, "ABORTS after ABORT in mid-pixel");
    reg_expect(ADDR_PIXELS, 32'h0, "PIXELS after ABORT in mid-pixel");
    check_e_waits = 0;

    // Clean case with the table as loaded
    configure(CTRL_ENABLE);
    ready_mode = READY_ALWAYS;
    expect_case();
    queue_beats(12'h000, 0);
    wait_records();
    check_case_counts(model_pixels, model_aborts - 1, model_dropped);
    check_counters(int'(case_config[7]), case_records);

    // THRESHOLD and BIN_CAP written around the edge that samples them
    pixels = model_pixels;
    aborts = model_aborts;
    dropped_bins = int'(case_config[7]);
    records = case_records;
    read_case("sampling");
    read_writes();
    configure(CTRL_ENABLE);
    expect_case();
    send_alone();
    check_case_counts(model_pixels - pixels, model_aborts - aborts, model_dropped);
    check_counters(dropped_bins + int'(case_config[7]), records + case_records);
  endtask

  // The edges case, then a pixel aborted at a segment boundary, then enough
  // samples outside a pixel to carry DROPPED_SAMPLES into its upper half. The
  // case ends with a DC pixel that saturates bin 0, and the aborted pixel
  // must leave that pixel's bank held.
  task automatic test_edges();
    run_case("edges", 0, READY_ALWAYS, 0);

    // Aborted pixel. The ABORT waits until the FFT has caught up with the
    // writer, so that the token lands on the segment boundary.
    for (int i = 0; i < 256; i++) begin
      source_beat[source_count] = {3'b000, i == 0, 12'hB11, 16'(i * 173)};
      source_count++;
    end
    wait_beats(source_count);
    fab_cycles(200);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_ABORT);
    model_abort();
    fab_cycles(300);
    check_coarse();

    queue_loose(65536);
    wait_beats(source_count);
    fab_cycles(20);
    if (model_dropped != int'(case_config[6]) + 65536) begin
      fail($sformatf("bench counted %0d dropped samples", model_dropped));
    end
    check_counters(int'(case_config[7]), case_records);
  endtask

  // With test_mode high and clk_scan stopped, clk_eng and clk_fab_root stop, so
  // no beat is taken although sample_ready stays high. test_mode changes
  // while clk_fab and clk_scan are low, so clk_fab_root has no short pulse.
  task automatic test_mode_pause();
    int taken;
    wait_quiet(100);
    if (m_axis_tvalid) begin
      fail("record offered before test_mode rises");
    end
    @(negedge clk_fab);
    #(HOLD_NS);
    test_mode = 1'b1;
    taken = beats_taken;
    queue_loose(16);
    #200.0;
    if (!sample_ready || !sample_valid) begin
      fail("no beat offered with sample_ready high during test_mode");
    end
    if (beats_taken != taken) begin
      fail("beat taken while test_mode stops clk_eng");
    end
    @(negedge clk_fab);
    #(HOLD_NS);
    test_mode = 1'b0;
    wait_beats(source_count);
    fab_cycles(20);
  endtask

  // A source that stops in mid-pixel holds a switch back to long range until
  // software aborts the pixel. Until then sample_ready stays high for the rest
  // of the pixel, and from the ABORT on it stays low until ENABLE is written.
  task automatic abort_in_switch();
    logic [31:0] status;
    for (int i = 0; i < 300; i++) begin
      source_beat[source_count] = {3'b000, i == 0, 12'h6C3, 16'(i * 211)};
      source_count++;
    end
    wait_beats(source_count);
    fab_cycles(20);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    fab_cycles(200);
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b11) begin
      fail($sformatf("STATUS is 0x%08h while the switch waits for the open pixel", status));
    end
    if (!sample_ready) begin
      fail("sample_ready low while the open pixel waits for its samples");
    end
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_ABORT);
    model_abort();
    fab_cycles(4);
    ready_must_stay_low = 1;
    wait_status(STATUS_SWITCHING, 32'h0, 4000, "rate change after ABORT", status);
    if (status[0]) begin
      fail("STATUS.RATE_SELECTED still 1 after the switch");
    end
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after the switch");
    fab_cycles(20);
    source_rate = 0;
    fab_cycles(4);
    ready_must_stay_low = 0;
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "enable after the switch", status);
  endtask

  task automatic test_rate();
    int pixels;
    int aborts;
    int dropped;
    int dropped_bins;
    int records;
    read_case("backpressure");
    startup();
    load_table();
    configure(CTRL_ENABLE);
    ready_mode = READY_ALWAYS;
    expect_case();
    queue_beats(12'h000, 0);

    // To short range in mid-pixel: the rest of pixel 2 is taken first
    wait_beats(2 * PIXEL_SAMPLES + 400);
    switch_rate(1, 3 * PIXEL_SAMPLES, 3 * PIXEL_SAMPLES);

    // Back to long range right after the last sample of pixel 5, with the source paused until the request is written
    source_limit = 6 * PIXEL_SAMPLES;
    wait_beats(6 * PIXEL_SAMPLES);
    switch_rate(0, 6 * PIXEL_SAMPLES, 7 * PIXEL_SAMPLES);

    wait_records();
    check_case_counts(model_pixels, model_aborts, model_dropped);
    check_counters(int'(case_config[7]), case_records);
    dropped_bins = int'(case_config[7]);
    records = case_records;

    // Every buffer in use, then to short range while the last passes run:
    // the drain must wait for them and release every buffer
    pixels = model_pixels;
    aborts = model_aborts;
    dropped = model_dropped;
    read_case("buffers");
    expect_case();
    queue_beats(12'h000, 0);
    wait_beats(source_count);
    switch_rate(1, beats_taken, beats_taken);
    wait_records();
    check_case_counts(model_pixels - pixels, model_aborts - aborts, model_dropped - dropped);
    dropped_bins += int'(case_config[7]);
    records += case_records;
    check_counters(dropped_bins, records);

    test_mode_pause();
    abort_in_switch();
    check_counters(dropped_bins, records);
  endtask

  // The fifofull case with the stream held off. The detection FIFO fills, then
  // finalize, the groups and the buffers back up until sample_ready falls.
  // Records then leave one at a time, each well after the engine has refilled
  // the freed entry, so finalize keeps finding the FIFO full: a finished
  // record waits in the divider behind the output register, and an empty
  // record at the FIFO holds the next start. The rest leave at full rate.
  localparam real FULL_HOLD_NS = 5000.0;

  // The 128 FIFO entries, the head register and both stages of the stream slice
  localparam int FULL_STREAM_RECORDS = 131;
  localparam int SPARSE_PERIOD = 400;
  localparam int SPARSE_RECORDS = 12;

  task automatic fifo_full();
    int pixels;
    int aborts;
    int dropped;
    int dropped_bins;
    int records;
    int closed;
    int owed;
    int ends;
    dropped_bins = int'(case_config[7]);
    records = case_records;
    pixels = model_pixels;
    aborts = model_aborts;
    dropped = model_dropped;

    read_case("fifofull");
    source_gap_pct = 0;
    ready_mode = READY_LOW;
    expect_case();
    queue_beats(12'h000, 0);

    // Held off until no beat has been taken for a while
    while ($realtime - last_progress < FULL_HOLD_NS) begin
      @(posedge clk_fab);
    end
    if (beats_taken >= source_count || sample_ready) begin
      fail($sformatf("fifofull case: sample_ready %0b with %0d of %0d beats taken after %0.0f ns without progress",
                     sample_ready, beats_taken, source_count, FULL_HOLD_NS));
    end

    // Records owed by the pixels closed so far, beyond what the FIFO and the
    // stream registers can hold, must wait in finalize
    closed = model_pixels - pixels;
    owed = 0;
    ends = 0;
    while (owed < case_records && ends < closed) begin
      ends += int'(case_record[owed][64]);
      owed++;
    end
    $display("%0.3f ns: stream held off with %0d pixels closed and %0d records owed",
             $realtime, closed, owed);
    if (owed < FULL_STREAM_RECORDS + 2) begin
      fail($sformatf("fifofull case: only %0d records owed when sample_ready fell, so finalize never met a full FIFO",
                     owed));
    end

    ready_period = SPARSE_PERIOD;
    ready_count = 0;
    ready_mode = READY_SPARSE;
    wait_records_taken(SPARSE_RECORDS);
    ready_mode = READY_ALWAYS;
    wait_records();
    check_case_counts(model_pixels - pixels, model_aborts - aborts, model_dropped - dropped);
    dropped_bins += int'(case_config[7]);
    records += case_records;
    check_counters(dropped_bins, records);
    check_coarse();
  endtask

  // Engine resets in short range with ENABLE left set. The bundle is sent
  // again only after the mux is back on clk_sr, so a STATUS read that still
  // shows RATE_SELECTED low must complete before sample_ready rises. Each
  // reset ends 1.1 ns later than the one before, so the releases cover the
  // 10 ns over which the three clock phases repeat.
  bit      restore_watch = 0;
  bit      restore_ready_rose = 0;
  realtime restore_ready_time;

  always @(posedge sample_ready) begin
    if (restore_watch && !restore_ready_rose) begin
      restore_ready_rose = 1;
      restore_ready_time = $realtime;
    end
  end

  // The mux's clk_lr backstop holds clk_sr off until the 30th clk_lr edge
  // after the release, and clk_sr is selected again on the sixth clk_sr edge
  // after that. The prediction is left out when an edge it counts from falls
  // on another clock's edge, where the order in the simulator decides.
  localparam int BACKSTOP_LR_EDGES = 30;
  localparam int RESELECT_SR_EDGES = 6;
  localparam real EDGE_MARGIN_NS = 0.02;

  // The fabric sees the reselection on the second clk_fab edge after it,
  // which ends the restore, so the bundle leaves on a later clk_fab edge. Its
  // toggle then passes a two-flop synchronizer into clk_eng, and sample_ready
  // comes from a flop behind it. sample_ready therefore rises no earlier than
  // the third clk_eng edge after the clk_fab edge that follows the one on
  // which the reselection is seen.
  localparam int SEEN_FAB_EDGES = 2;
  localparam int READY_ENG_EDGES = 3;

  realtime reselect_time;
  bit      reselect_done;
  bit      reselect_clear;

  task automatic predict_reselect();
    realtime release_time;
    realtime backstop_time;
    release_time = $realtime;
    reselect_done = 0;
    reselect_clear = release_time - lr_edge > EDGE_MARGIN_NS;
    @(posedge clk_lr);
    reselect_clear &= $realtime - release_time > EDGE_MARGIN_NS;
    repeat (BACKSTOP_LR_EDGES - 1) @(posedge clk_lr);
    backstop_time = $realtime;
    reselect_clear &= backstop_time - sr_edge > EDGE_MARGIN_NS;
    @(posedge clk_sr);
    reselect_clear &= $realtime - backstop_time > EDGE_MARGIN_NS;
    repeat (RESELECT_SR_EDGES - 1) @(posedge clk_sr);
    reselect_time = $realtime;
    reselect_done = 1;
  endtask

  task automatic reset_keep_enable();
    logic [31:0] status;
    int polls;
    int judged;
    bit selected;
    bit clear;
    realtime seen_time;
    realtime earliest_ready;
    judged = 0;
    for (int attempt = 0; attempt < 10; attempt++) begin
      @(posedge clk_fab);
      #0.3;
      rst_eng_n = 1'b0;
      model_reset();
      #(eng_reset_ns + 1.1 * attempt);
      rst_eng_n = 1'b1;
      fork
        predict_reselect();
      join_none
      restore_ready_rose = 0;
      restore_watch = 1;

      // A STATUS read shows the selection as synchronized on the clk_fab edge
      // before its address phase
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        if (status[0] != 1'b1 && restore_ready_rose) begin
          fail($sformatf("sample_ready rose after the engine reset while STATUS still reads 0x%08h", status));
        end
        selected = reselect_done && reselect_time < request_accept - FAB_PERIOD_NS;
        if (reselect_clear && status[0] != selected) begin
          fail($sformatf("STATUS.RATE_SELECTED reads %0b after the engine reset, but clk_sr is selected again at %0.3f ns",
                         status[0], reselect_time));
        end
        polls++;
      end while (status[3:0] != STATUS_RATE_SELECTED && polls < 200);
      if (!reselect_clear) begin
        $display("%0.3f ns: reselect time not judged, clock edges coincide", $realtime);
      end
      if (status[3:0] != STATUS_RATE_SELECTED) begin
        fail($sformatf("rate restore with ENABLE set: STATUS still 0x%08h", status));
      end

      fab_cycles(10);
      restore_watch = 0;
      if (!sample_ready) begin
        fail("sample_ready low after the rate restore with ENABLE set");
      end

      // First rise of sample_ready against the reselection
      clear = reselect_clear && reselect_done;
      seen_time = edge_after(reselect_time, FAB_FIRST_NS, FAB_PERIOD_NS, clear)
                  + (SEEN_FAB_EDGES - 1) * FAB_PERIOD_NS;
      earliest_ready = edge_after(seen_time + FAB_PERIOD_NS, SR_FIRST_NS, SR_PERIOD_NS, clear)
                       + (READY_ENG_EDGES - 1) * SR_PERIOD_NS;
      if (!clear) begin
        $display("%0.3f ns: sample_ready rise not judged, clock edges coincide", $realtime);
      end else if (!restore_ready_rose) begin
        fail("sample_ready did not rise within 10 clk_fab cycles of the rate restore with ENABLE set");
      end else begin
        judged++;
        $display("%0.3f ns: clk_sr selected again at %0.3f ns, seen at %0.3f ns, sample_ready rose at %0.3f ns, earliest %0.3f ns",
                 $realtime, reselect_time, seen_time, restore_ready_time, earliest_ready);
        if (restore_ready_time < earliest_ready - EDGE_MARGIN_NS) begin
          fail($sformatf("sample_ready rose at %0.3f ns, before the bundle sent after the reselection seen at %0.3f ns can reach clk_eng (%0.3f ns)",
                         restore_ready_time, seen_time, earliest_ready));
        end
      end
      reg_expect(ADDR_CTRL, CTRL_RATE | CTRL_ENABLE, "CTRL after an engine reset with ENABLE set");
    end
    $display("restore check: %0d of 10 attempts judged", judged);
    if (judged < 5) begin
      fail($sformatf("restore check: only %0d of 10 attempts judged", judged));
    end
  endtask

  task automatic test_reset_engine();
    logic [11:0] mask;
    note_clean_ids("cap");
    read_case("multibin");
    startup();
    load_table();
    configure(CTRL_ENABLE);

    // Resets inside the flag rule of a pixel's last segment
    reset_in_rule(BIN63_EDGES / 2, "with half of the last segment's bins written");
    reset_in_rule(BIN63_EDGES + FLAG_EVENT_EDGES / 2, "between bin 63's write and the flag event");

    // Long range: reset with a packet open and its next record offered
    for (int pass = 0; pass < 2; pass++) begin
      read_case("multibin");
      old_count = 0;
      old_next = 0;
      queue_beats(12'h000, 1);
      mask = id_mask_apart();
      for (int i = 0; i < old_count; i++) begin
        old_id[i] = old_id[i] ^ mask;
      end
      for (int i = source_next; i < source_count; i++) begin
        source_beat[i][27:16] = source_beat[i][27:16] ^ mask;
      end
      exact_mode = 0;
      ready_mode = READY_UNTIL_OPEN;
      wait_offered();
      reset_pulse(0, source_rate);
      ready_mode = READY_ALWAYS;
      wait_quiet(300);
      if (packet_open) begin
        fail($sformatf("packet of pixel 0x%03h not closed after the engine reset", packet_id));
        packet_open = 0;
      end
      if (release_offer_valid) begin
        fail($sformatf("record %017h offered at the end of the engine reset never left", release_offer));
      end
      eng_released = 0;
      wait_beats(source_count);
      fab_cycles(20);
      if (model_open) begin
        reg_write(ADDR_CTRL, (source_rate ? CTRL_RATE : 32'h0) | CTRL_ENABLE | CTRL_ABORT);
        model_abort();
      end

      // Then the same in short range
      if (pass == 0) begin
        switch_rate(1, beats_taken, beats_taken);
      end
    end

    // Clean case in short range, after engine resets that leave ENABLE set
    read_case("cap");
    configure(CTRL_RATE | CTRL_ENABLE);
    reset_keep_enable();
    expect_case();
    queue_beats(12'h000, 0);
    wait_records();
    check_counters(int'(case_config[7]), case_records);
  endtask

  task automatic test_reset_fabric();
    logic [11:0] mask;
    logic [31:0] dropped_bins;
    logic [31:0] records;
    logic [31:0] status;
    int total_bins;
    int total_records;

    note_clean_ids("cap");
    read_case("multibin");
    startup();
    load_table();
    configure(CTRL_ENABLE);
    switch_rate(1, 0, 0);

    // Short range traffic, cut by the fabric reset while a record waits
    old_count = 0;
    old_next = 0;
    queue_beats(12'h000, 1);
    mask = id_mask_apart();
    for (int i = 0; i < old_count; i++) begin
      old_id[i] = old_id[i] ^ mask;
    end
    for (int i = 0; i < source_count; i++) begin
      source_beat[i][27:16] = source_beat[i][27:16] ^ mask;
    end
    exact_mode = 0;
    ready_mode = READY_UNTIL_OPEN;
    wait_offered();
    fabric_reset_pulse(1);

    // The engine finishes the older pixels; their packets must be whole
    ready_mode = READY_ALWAYS;
    wait_quiet(3000);
    if (packet_open) begin
      fail($sformatf("packet of pixel 0x%03h left open after the fabric reset", packet_id));
      packet_open = 0;
    end
    reg_read(ADDR_DROPPED_BINS, dropped_bins);
    reg_read(ADDR_RECORDS, records);

    // Reconfigure and run a clean case
    read_case("cap");
    reg_write(ADDR_THRESHOLD, case_config[0]);
    reg_write(ADDR_BIN_CAP, case_config[1]);
    wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "configuration", status);
    ready_must_stay_low = 0;
    reg_write(ADDR_CTRL, CTRL_RATE | CTRL_ENABLE);
    wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "configuration", status);
    expect_case();
    queue_beats(12'h000, 0);
    wait_records();
    total_bins = int'(dropped_bins) + int'(case_config[7]);
    total_records = int'(records) + case_records;
    check_counters(total_bins, total_records);

    switch_rate(0, beats_taken, beats_taken);
    flush_attempts(total_bins, total_records);
    check_counters(total_bins, total_records);
    switch_rate(1, beats_taken, beats_taken);
    idle_after_drop();
  endtask

  // Fabric resets between two packets: the flush case's last pixel has its
  // two passes under way when the reset starts and the stream is empty, so it
  // must arrive whole and exact. The reset grows by one clk_fab cycle each
  // time, so the held record leaves finalize in a different clk_eng cycle.
  task automatic flush_attempts(inout int dropped_bins, inout int records);
    logic [31:0] status;
    read_case("flush");
    for (int attempt = 0; attempt < 12; attempt++) begin
      case_id_mask = 12'((attempt + 1) << 4);
      expect_case();
      queue_beats(case_id_mask, 0);
      wait_records_taken(2);
      if (beats_taken != source_count || exp_index != 2 || m_axis_tvalid) begin
        fail("flush case: the fabric reset does not fall between the second and third packets");
      end
      #(HOLD_NS);
      rst_fab_n = 1'b0;
      #(1000.0 + FAB_PERIOD_NS * attempt);
      rst_fab_n = 1'b1;
      ready_must_stay_low = 1;
      reg_write(ADDR_THRESHOLD, case_config[0]);
      reg_write(ADDR_BIN_CAP, case_config[1]);
      reg_expect(ADDR_CTRL, 32'h0, "CTRL after the fabric reset");
      wait_status(STATUS_CONFIG_BUSY | STATUS_SWITCHING, 32'h0, 400, "fabric reset", status);
      ready_must_stay_low = 0;
      reg_write(ADDR_CTRL, CTRL_ENABLE);
      wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "enable after the fabric reset", status);
      wait_records();
      dropped_bins += int'(case_config[7]);
      records += case_records;
    end
    case_id_mask = '0;
  endtask

  task automatic test_reset_both();
    logic [11:0] mask;
    note_clean_ids("cap");
    read_case("multibin");
    startup();
    load_table();
    configure(CTRL_ENABLE);

    old_count = 0;
    old_next = 0;
    queue_beats(12'h000, 1);
    mask = id_mask_apart();
    for (int i = 0; i < old_count; i++) begin
      old_id[i] = old_id[i] ^ mask;
    end
    for (int i = 0; i < source_count; i++) begin
      source_beat[i][27:16] = source_beat[i][27:16] ^ mask;
    end
    exact_mode = 0;
    ready_mode = READY_UNTIL_OPEN;
    wait_offered();
    reset_pulse(1, 0);
    ready_mode = READY_ALWAYS;
    wait_quiet(300);
    if (packet_open) begin
      fail($sformatf("packet of pixel 0x%03h open after both resets", packet_id));
      packet_open = 0;
    end
    eng_released = 0;

    read_case("cap");
    configure(CTRL_ENABLE);
    expect_case();
    queue_beats(12'h000, 0);
    wait_records();
    check_counters(int'(case_config[7]), case_records);
  endtask

  // Rising edge of a clock strictly after time t. clear drops when t lies
  // within EDGE_MARGIN_NS of an edge, where the simulator's order decides.
  function automatic realtime edge_after(input realtime t, input real first, input real period,
                                         inout bit clear);
    realtime next_edge;
    next_edge = first + ($floor((t - first) / period) + 1.0) * period;
    if (next_edge - t < EDGE_MARGIN_NS || t - (next_edge - period) < EDGE_MARGIN_NS) begin
      clear = 0;
    end
    return next_edge;
  endfunction

  // Engine idle after a fabric reset has cut a pixel's records. The flush
  // case's last pixel has sent its first record when the reset starts, and
  // its second, from group 1, is complete before the reset ends and waits for
  // the flush. The flush request drops on the third clk_fab edge after
  // rst_fab_n rises, and the engine is idle from the sixth clk_eng edge after
  // that. A TABLE_SIN write is judged on the second clk_eng edge after the
  // clk_fab edge two cycles after its address phase, and gets ERROR before
  // the engine is idle. Its address phase is taken on the third clk_fab edge
  // after the release, the first that a transfer can use. In short range the
  // write is then judged one clk_eng cycle before or at the start of idle,
  // depending on the phase. clk_fab edges meet clk_sr in five phases, and the
  // release moves by one clk_fab cycle from one attempt to the next.
  localparam int FLUSH_FAB_EDGES = 3;
  localparam int IDLE_ENG_EDGES = 6;
  localparam int ISSUE_FAB_CYCLES = 2;
  localparam int SERVE_ENG_EDGES = 2;
  localparam real DROP_RESET_NS = 2000.0;

  task automatic idle_after_drop();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit clear;
    realtime release_time;
    realtime idle_time;
    realtime serve_time;
    int entry;
    int judged;
    int refused;
    real eng_first;
    real eng_period;
    eng_first = source_rate ? SR_FIRST_NS : LR_FIRST_NS;
    eng_period = source_rate ? SR_PERIOD_NS : lr_edge_period_ns;
    read_case("flush");

    // An entry that pixel 0x700's pass uses, so a wrong write shows in the
    // next attempt's records
    entry = 160;
    judged = 0;
    refused = 0;
    for (int attempt = 0; attempt < 5; attempt++) begin
      case_id_mask = 12'(12'h800 | ((attempt + 1) << 4));
      expect_case();
      queue_beats(case_id_mask, 0);
      wait_records_taken(3);
      if (beats_taken != source_count || case_record[2][64]) begin
        fail("idle check: the fabric reset does not fall inside the last packet");
      end

      // The cosine is staged ahead of the reset, which only returns the
      // map's registers to their reset values
      reg_write(ADDR_TABLE + 16'(8 * entry), {15'h0, table_word[entry][16:0]});
      #(HOLD_NS);
      rst_fab_n = 1'b0;
      packet_open = 0;
      #(DROP_RESET_NS);
      fab_cycles(attempt + 1);
      #0.3;
      rst_fab_n = 1'b1;
      release_time = $realtime;
      ready_must_stay_low = 1;
      fab_cycles(2);
      ahb_transfer(1, ADDR_TABLE + 16'(8 * entry + 4), {15'h0, table_word[entry][33:17]}, 3'd2, data, error);

      clear = 1;
      idle_time = edge_after(edge_after(release_time, FAB_FIRST_NS, FAB_PERIOD_NS, clear)
                             + (FLUSH_FAB_EDGES - 1) * FAB_PERIOD_NS, eng_first, eng_period, clear)
                  + (IDLE_ENG_EDGES - 1) * eng_period;
      serve_time = edge_after(request_accept + ISSUE_FAB_CYCLES * FAB_PERIOD_NS, eng_first, eng_period, clear)
                   + (SERVE_ENG_EDGES - 1) * eng_period;
      if (!clear) begin
        $display("%0.3f ns: idle check not judged, clock edges coincide", $realtime);
      end else begin
        judged++;
        refused += int'(error);
        $display("%0.3f ns: TABLE_SIN judged at %0.3f ns, engine idle from %0.3f ns, %s",
                 $realtime, serve_time, idle_time, error ? "ERROR" : "OKAY");
        if (error != (serve_time < idle_time)) begin
          fail($sformatf("TABLE_SIN write judged at %0.3f ns got %s, but the engine is idle from %0.3f ns",
                         serve_time, error ? "ERROR" : "OKAY", idle_time));
        end
      end

      reg_write(ADDR_THRESHOLD, case_config[0]);
      reg_write(ADDR_BIN_CAP, case_config[1]);
      wait_status(STATUS_CONFIG_BUSY | STATUS_SWITCHING, 32'h0, 400, "fabric reset", status);
      ready_must_stay_low = 0;
      reg_write(ADDR_CTRL, (source_rate ? CTRL_RATE : 32'h0) | CTRL_ENABLE);
      wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "enable after the fabric reset", status);
    end
    case_id_mask = '0;
    $display("idle check: %0d attempts judged, %0d writes refused", judged, refused);
    if (judged < 4 || refused == 0 || refused == judged) begin
      fail($sformatf("idle check: %0d of %0d judged writes refused, so the start of idle was not bracketed",
                     refused, judged));
    end
  endtask

  // Flag rule on the last segment, timed at the ports. In long range with the
  // source at full rate, bin 0 of a pixel's last segment is written in the
  // clk_eng cycle that ends 163 or 164 edges after the edge that takes the
  // pixel's last sample, and THRESHOLD and BIN_CAP are sampled on that edge.
  // Coarse power takes bins on every other cycle, counted from the engine
  // reset, so it is 164 when the last sample's edge is an odd number of edges
  // after the last edge on which the engine logic is reset, the third after
  // rst_eng_n rises. That count holds from an engine reset in long range with
  // no rate change since. Bin 63 is written 126 edges after bin 0, on the
  // edge of the bank swap, and the flag event follows 5 edges after that. A configuration write whose address
  // phase is taken on a clk_fab edge sends the bundle three clk_fab cycles
  // later, and the engine takes it on the third clk_eng edge after that. The
  // engine reset acts on the fifth clk_eng edge after rst_eng_n falls, one
  // after sample_ready clears.
  localparam int BIN0_EDGES = 163;
  localparam int BIN63_EDGES = 126;
  localparam int FLAG_EVENT_EDGES = 5;
  localparam int BUNDLE_FAB_CYCLES = 3;
  localparam int BUNDLE_ENG_EDGES = 3;
  localparam int RESET_ENG_EDGES = 5;

  localparam int RELEASE_ENG_EDGES = 3;

  realtime eng_release;

  always @(posedge rst_eng_n) begin
    eng_release = $realtime;
  end

  // Offset in writes.memh of a write made before the pixel's first beat
  localparam int BEFORE_PIXEL = -128;

  // A COARSE read is served about this long after its address phase
  localparam real COARSE_SERVE_NS = 5.4;

  // Clock edges of long range
  function automatic realtime lr_edge_after(input realtime t, inout bit clear);
    return edge_after(t, LR_FIRST_NS, lr_edge_period_ns, clear);
  endfunction

  function automatic realtime fab_edge_after(input realtime t, inout bit clear);
    return edge_after(t, FAB_FIRST_NS, FAB_PERIOD_NS, clear);
  endfunction

  function automatic bit same_time(input realtime a, input realtime b);
    return a - b < 0.01 && b - a < 0.01;
  endfunction

  // Edges from a pixel's last sample to the edge that samples its configuration
  function automatic int bin0_edges(input realtime last_beat);
    bit clear;
    realtime reference;
    clear = 1;
    reference = lr_edge_after(eng_release, clear) + (RELEASE_ENG_EDGES - 1) * lr_edge_period_ns;
    return BIN0_EDGES + $rtoi((last_beat - reference) / lr_edge_period_ns + 0.5) % 2;
  endfunction

  // The clk_eng edge on which the engine takes a configuration write
  function automatic realtime bundle_edge(input realtime address, inout bit clear);
    return lr_edge_after(address + BUNDLE_FAB_CYCLES * FAB_PERIOD_NS, clear)
           + (BUNDLE_ENG_EDGES - 1) * lr_edge_period_ns;
  endfunction

  // Waits for the clk_fab edge before address, so that the next transfer's
  // address phase is taken on it
  task automatic wait_address(input realtime address);
    while ($realtime < address - FAB_PERIOD_NS - 0.01) begin
      @(posedge clk_fab);
    end
    if (!same_time($realtime, address - FAB_PERIOD_NS)) begin
      fail($sformatf("missed the clk_fab edge before %0.3f ns", address));
    end
  endtask

  // Record index after the tlast of each closed pixel of the loaded case
  function automatic int records_through(input int pixel);
    int packets;
    packets = 0;
    for (int i = 0; i < case_records; i++) begin
      packets += int'(case_record[i][64]);
      if (packets == pixel + 1) begin
        return i + 1;
      end
    end
    return case_records;
  endfunction

  // Sends each closed pixel of the loaded case alone, with any pixel aborted
  // ahead of it, once the older pixels' records have left. The start beat is
  // held back so that a timed write's bundle reaches the engine exactly on
  // the edge that its offset gives: offsets below 0 apply the write to this
  // pixel and offsets from 0 on to the next. A pixel aborted by the next
  // start must leave the held bank as the pixel before it left it.
  task automatic send_alone();
    int first;
    int pixel;
    int samples;
    int abort_beat;
    int offset;
    int gap;
    int register;
    int taken;
    logic [31:0] write;
    logic [31:0] data;
    realtime last_beat;
    realtime address;
    realtime target;
    bit clear;
    bit found;

    if (source_rate) begin
      fail("send_alone runs in long range only");
      return;
    end
    first = 0;
    pixel = 0;
    samples = 0;
    abort_beat = -1;
    for (int i = 0; i < case_beats; i++) begin
      if (case_beat[i][28]) begin
        if (samples > 0) begin
          abort_beat = i;
        end
        samples = 1;
      end else begin
        samples++;
      end
      if (samples < PIXEL_SAMPLES) begin
        continue;
      end

      // Older records out, then a write made ahead of the pixel
      wait_records_taken(pixel == 0 ? 0 : records_through(pixel - 1));
      fab_cycles(40);
      write = case_write[pixel];
      offset = int'($signed(write[31:24]));
      register = int'(write[22:21]);
      if (register != 0 && offset == BEFORE_PIXEL) begin
        reg_write(register == 1 ? ADDR_THRESHOLD : ADDR_BIN_CAP, {11'h0, write[20:0]});
        fab_cycles(40);
      end
      if (register != 0 && offset != BEFORE_PIXEL && abort_beat >= 0) begin
        fail($sformatf("case %s: a timed write with an aborted pixel ahead", case_name));
      end

      // Start beat after gap idle cycles, so that the pixel's last sample is
      // taken gap + 1 + beats edges after this one
      @(posedge clk_lr);
      #(2 * HOLD_NS);
      gap = 0;
      found = register == 0 || offset == BEFORE_PIXEL;
      while (!found && gap < 24) begin
        last_beat = lr_edge + (gap + 1 + i - first + 1) * lr_edge_period_ns;
        target = last_beat + (bin0_edges(last_beat) + offset) * lr_edge_period_ns;
        clear = 1;
        address = fab_edge_after(target - 16.0, clear);
        while (!found && address < target) begin
          realtime bundle;
          clear = 1;
          bundle = bundle_edge(address, clear);
          found = clear && same_time(bundle, target);
          if (!found) begin
            address += FAB_PERIOD_NS;
          end
        end
        if (!found) begin
          gap++;
        end
      end
      if (!found) begin
        fail($sformatf("case %s pixel %0d: no clk_fab edge lands the write on its edge", case_name, pixel));
        gap = 0;
      end
      taken = beats_taken;
      for (int b = first; b <= i; b++) begin
        source_beat[source_count] = case_beat[b];
        source_idle[source_count] = b == first ? gap : 0;
        source_count++;
      end
      last_beat = lr_edge + (gap + 1 + i - first + 1) * lr_edge_period_ns;

      // Held bank after an abort with 1,023 samples in, read before the next swap
      if (abort_beat >= 0) begin
        wait_beats(taken + abort_beat - first + 1);
        fab_cycles(150);
        for (int b = 0; b < 16; b++) begin
          reg_expect(ADDR_COARSE + 16'(4 * b), {8'h0, case_bank[64 * (pixel - 1) + b]},
                     $sformatf("COARSE[%0d] after the abort in the last segment", b));
        end
      end

      wait_beats(taken + i - first + 1);
      if (register != 0 && offset != BEFORE_PIXEL && !same_time(close_time[close_count - 1], last_beat)) begin
        fail($sformatf("case %s pixel %0d: last sample taken at %0.3f ns, not at %0.3f ns", case_name, pixel,
                       close_time[close_count - 1], last_beat));
      end

      // Timed write
      if (register != 0 && offset != BEFORE_PIXEL) begin
        wait_address(address);
        reg_write(register == 1 ? ADDR_THRESHOLD : ADDR_BIN_CAP, {11'h0, write[20:0]});
        if (!same_time(request_accept, address)) begin
          fail($sformatf("write's address phase taken at %0.3f ns, not at %0.3f ns", request_accept, address));
        end
        $display("%0.3f ns: %s 0x%0h taken by the engine %0d edges after the edge that samples pixel %0d, so it applies to %s",
                 $realtime, register == 1 ? "THRESHOLD" : "BIN_CAP", write[20:0], offset, pixel,
                 offset < 0 ? "this pixel" : "the next");
      end

      first = i + 1;
      pixel++;
      samples = 0;
      abort_beat = -1;
    end
    wait_records();
  endtask

  // COARSE reads around each bank swap of the loaded case, whose pixels run
  // at full rate. Each read, of bin 0 or bin 63, must return the whole word
  // of the older or the newer pixel's bank. The address phase steps by one
  // clk_eng cycle from pixel to pixel, so the reads are served from about 5
  // cycles before the swap to 5 after it, and both words must be seen.
  task automatic swap_reads(input int closed_before);
    int older;
    int newer;
    int bin;
    logic [31:0] data;
    logic [31:0] older_word;
    logic [31:0] newer_word;
    realtime swap;
    realtime address;
    bit clear;
    older = 0;
    newer = 0;
    for (int pixel = 1; pixel < int'(case_config[4]); pixel++) begin
      while (close_count < closed_before + pixel + 1) begin
        @(posedge clk_lr);
      end
      swap = close_time[closed_before + pixel]
             + (bin0_edges(close_time[closed_before + pixel]) + BIN63_EDGES) * lr_edge_period_ns;
      clear = 1;
      address = fab_edge_after(swap - COARSE_SERVE_NS + (pixel - 6) * lr_edge_period_ns - FAB_PERIOD_NS, clear);
      bin = pixel % 2 == 1 ? 63 : 0;
      older_word = {8'h0, case_bank[64 * (pixel - 1) + bin]};
      newer_word = {8'h0, case_bank[64 * pixel + bin]};
      wait_address(address);
      reg_read(ADDR_COARSE + 16'(4 * bin), data);
      if (!same_time(request_accept, address)) begin
        fail($sformatf("COARSE read's address phase taken at %0.3f ns, not at %0.3f ns", request_accept, address));
      end
      $display("%0.3f ns: COARSE[%0d] with its address phase %0.1f cycles before the swap reads 0x%06h (older 0x%06h, newer 0x%06h)",
               $realtime, bin, (swap - address) / lr_edge_period_ns, data, older_word, newer_word);
      if (data == newer_word) begin
        newer++;
      end else if (data == older_word) begin
        older++;
      end else begin
        fail($sformatf("COARSE[%0d] around the swap reads 0x%06h, neither 0x%06h nor 0x%06h", bin, data,
                       older_word, newer_word));
      end
    end
    if (older == 0 || newer == 0) begin
      fail($sformatf("COARSE reads around the swap gave %0d older and %0d newer words, so the swap was not bracketed",
                     older, newer));
    end
  endtask

  // Engine reset that acts a given number of edges after the edge that
  // samples a pixel's configuration: in the last segment, or between bin
  // 63's write and the flag event. No record of that pixel may leave, and
  // the flush case must then come out exact.
  task automatic reset_in_rule(input int edges, input string where);
    logic [31:0] status;
    realtime last_beat;
    realtime fall;
    realtime ready_fall;
    int taken;
    ready_fall = 0.0;
    read_case("flush");
    expect_case();
    taken = beats_taken;
    for (int i = 0; i < PIXEL_SAMPLES; i++) begin
      source_beat[source_count] = case_beat[i] ^ 32'h0F00_0000;
      source_idle[source_count] = 0;
      source_count++;
    end
    wait_beats(taken + PIXEL_SAMPLES);
    last_beat = close_time[close_count - 1];
    fall = last_beat + (bin0_edges(last_beat) + edges - RESET_ENG_EDGES + 0.5) * lr_edge_period_ns;
    #(fall - $realtime);
    $display("%0.3f ns: engine reset to act %0d edges after pixel 0x%03h's configuration is sampled, %s",
             $realtime, edges, case_beat[0][27:16] ^ 12'hF00, where);
    rst_eng_n = 1'b0;
    model_reset();
    fork
      begin
        @(negedge sample_ready);
        ready_fall = $realtime;
      end
      #(eng_reset_ns);
    join_any
    disable fork;
    if (!same_time(ready_fall, fall + (RESET_ENG_EDGES - 1.5) * lr_edge_period_ns)) begin
      fail($sformatf("sample_ready cleared at %0.3f ns, so the engine reset did not act where planned", ready_fall));
    end
    #(fall + eng_reset_ns - $realtime);
    rst_eng_n = 1'b1;
    wait_settled(0);

    // No flag rule may be left running: with ENABLE cleared the engine is
    // idle, so a table write gets OKAY
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "ENABLE cleared after the engine reset", status);
    reg_write(ADDR_TABLE, {15'h0, table_word[0][16:0]});
    ahb_request(1, ADDR_TABLE + 16'h4, {15'h0, table_word[0][33:17]}, 3'd2, CHECK_OKAY, '0, "");
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_status(STATUS_CONFIG_BUSY, 32'h0, 400, "ENABLE set after the engine reset", status);

    queue_beats(12'h000, 0);
    wait_records();
    check_counters(int'(case_config[7]), case_records);
  endtask

  // Main

  initial begin
    real watchdog_ns;
    errors = 0;
    finished = 0;
    port_checks = 0;
    stream_checks = 0;
    ahb_checks = 0;
    ready_must_stay_low = 0;
    check_e_waits = 0;
    source_count = 0;
    source_next = 0;
    source_limit = MAX_BEATS;
    for (int i = 0; i < MAX_BEATS; i++) begin
      source_idle[i] = 0;
    end
    case_gaps = 0;
    start_index = 0;
    source_gap_pct = 0;
    source_rate = 0;
    beats_taken = 0;
    start_count = 0;
    close_count = 0;
    old_count = 0;
    old_next = 0;
    clean_count = 0;
    ready_mode = READY_ALWAYS;
    ready_pct = 60;
    ready_period = 1;
    ready_count = 0;
    exact_mode = 0;
    exp_index = 0;
    case_id_mask = '0;
    records_seen = 0;
    packet_open = 0;
    packet_eng_reset = 0;
    eng_released = 0;
    eng_release_pending = 0;
    release_offer_valid = 0;
    measure = 0;
    tlast_count = 0;
    worst_latency = 0.0;
    last_progress = 0.0;
    last_record = 0.0;
    lr_edge = -1.0;
    sr_edge = -1.0;
    model_reset();
    rst_eng_n = 1'b0;
    rst_fab_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("rst_eng_ns=%f", eng_reset_ns)) begin
      eng_reset_ns = 64.0;
    end

    // Watchdog
    case (test_name)
      "workload": watchdog_ns = 300000.0;
      "latency_groups": watchdog_ns = 300000.0;
      "cap": watchdog_ns = 200000.0;
      "registers": watchdog_ns = 150000.0;
      "edges": watchdog_ns = 150000.0;
      "rate": watchdog_ns = 200000.0;
      "backpressure": watchdog_ns = 250000.0;
      "reset_fabric": watchdog_ns = 250000.0;
      default: watchdog_ns = 90000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
      begin
        forever begin
          #1000.0;
          if (port_checks && $realtime - last_progress > 3.0 * STALL_NS) begin
            fail("watchdog: no beat or record for too long");
            finish_run();
          end
        end
      end
    join_none

    $display("test %s, clk_lr period %0.4f ns, cases in %s", test_name, lr_period_ns, case_root);
    case (test_name)
      "workload": test_workload();
      "multibin": run_case("multibin", 0, READY_ALWAYS, 0);
      "stagger": run_case("stagger", 0, READY_ALWAYS, 0);
      "flagrule": begin
        test_flagrule_pause();
        check_coarse();
        test_swap();
      end
      "cap": test_cap();
      "edges": test_edges();
      "backpressure": begin
        run_case("backpressure", 25, READY_RANDOM, 0);
        // Sample gaps stall the coarse FFT inside segments
        check_coarse();
        fifo_full();
      end
      "registers": test_registers();
      "rate": test_rate();
      "reset_engine": test_reset_engine();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "latency_groups": test_latency_groups();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule


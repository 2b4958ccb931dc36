`timescale 1ps/1ps
// Clock mux alone: engine reset around the request edge of a switch to clk_sr.
module mux_reset_tb;

  localparam int LR_PERIOD_PS = 834;
  localparam int SR_PERIOD_PS = 1250;
  localparam int PHASE_STEP_PS = 25;
  localparam int PHASES = SR_PERIOD_PS / PHASE_STEP_PS;
  localparam int HOLD_PS = 50;
  localparam int RESET_PS = 64000;
  localparam int SETTLE_CYCLES = 100;

  // rst_eng_n offsets from the request edge, never on a clk_lr edge. The
  // request still rises when rst_eng_n falls up to two clk_lr cycles ahead.
  localparam int OFFSETS = 12;
  localparam int OFFSET_PS[OFFSETS] = '{-1650, -1250, -820, -625, -417, -209, -14, 14, 209, 417, 625, 820};

  // Stale request restarts, in whole clk_sr cycles from the backstop's end
  // on the 30th clk_lr edge after rst_eng_n rises. At -19 clk_sr restarts
  // just after the release, at -2 and -1 the backstop still sees two and one
  // clk_sr edges, and the rest restart once it has ended.
  localparam int BACKSTOP_END_CYCLES = 30;
  localparam int STALE_PHASE_PS = 400;
  localparam int RESTARTS = 6;
  localparam int RESTART_CYCLES[RESTARTS] = '{-19, -2, -1, 0, 1, 8};

  logic clk_lr = 1'b0;
  logic clk_sr = 1'b0;
  logic rst_eng_n = 1'b0;
  logic select_sr = 1'b0;
  wire  clk_eng;
  wire  clk_fab_root;
  wire  selected_sr;

  clock_mux dut (
    .clk_lr      (clk_lr),
    .clk_sr      (clk_sr),
    .clk_scan    (1'b0),
    .clk_fab     (1'b0),
    .test_mode   (1'b0),
    .rst_eng_n   (rst_eng_n),
    .select_sr   (select_sr),
    .clk_eng     (clk_eng),
    .clk_fab_root(clk_fab_root),
    .selected_sr (selected_sr)
  );

  // Clocks
  // clk_lr runs free. clk_sr stops low after a whole cycle when sr_run
  // drops, and its first rising edge after a restart is at sr_start.
  time lr_rise = 0;
  time sr_rise = 0;
  bit  sr_run = 1;
  bit  sr_running = 0;
  time sr_start = 1;

  initial begin
    #1;
    forever begin
      lr_rise = $time;
      clk_lr = 1'b1;
      #(LR_PERIOD_PS / 2);
      clk_lr = 1'b0;
      #(LR_PERIOD_PS / 2);
    end
  end

  initial begin
    forever begin
      wait (sr_run);
      #(sr_start - $time);
      sr_running = 1;
      while (sr_run) begin
        sr_rise = $time;
        clk_sr = 1'b1;
        #(SR_PERIOD_PS / 2);
        clk_sr = 1'b0;
        #(SR_PERIOD_PS / 2);
      end
      sr_running = 0;
    end
  end

  task automatic stop_sr();
    sr_run = 0;
    wait (!sr_running);
  endtask

  task automatic start_sr(input time first_rise);
    sr_start = first_rise;
    sr_run = 1;
  endtask

  // Engine clock phases and source
  `include "clk_eng_checks.svh"

  int lr_edges = 0;
  int sr_edges = 0;
  int sr_only_edges = 0;

  function automatic void eng_rose();
    if ($time == lr_rise) begin
      lr_edges++;
    end
    if ($time == sr_rise && sr_running) begin
      sr_edges++;
      if ($time != lr_rise) begin
        sr_only_edges++;
      end
    end
    if ($time != lr_rise && !($time == sr_rise && sr_running)) begin
      fail("clk_eng rose away from both source edges");
    end
  endfunction

  // Backstop against a running clk_sr
  // While clk_sr runs, sr_enable must only fall through its own flop on a
  // clk_sr edge. A fall between edges can only come from the backstop, and
  // it lands inside the window of the clk_sr gate's latch.
  bit    watching = 0;
  bit    backstop_hit = 0;
  string trial_name;

  always @(negedge dut.sr_enable) begin
    if (watching && sr_running && dut.sr_force_off && $time != sr_rise) begin
      backstop_hit = 1;
      fail($sformatf("%s: backstop cleared sr_enable %0t ps after a clk_sr rising edge",
                     trial_name, $time - sr_rise));
    end
  end

  // clk_eng from clk_lr alone
  // An edge common to both sources counts for clk_lr here.
  task automatic expect_lr(input string what);
    int lr_before;
    int sr_before;
    #1;
    lr_before = lr_edges;
    sr_before = sr_only_edges;
    repeat (4) @(posedge clk_lr);
    #1;
    if (selected_sr !== 1'b0 || lr_edges - lr_before != 4 || sr_only_edges != sr_before) begin
      fail($sformatf("%s: mux not on clk_lr (selected_sr %b, %0d clk_lr and %0d clk_sr edges in 4 clk_lr cycles)",
                     what, selected_sr, lr_edges - lr_before, sr_only_edges - sr_before));
    end
  endtask

  // Switch to clk_sr and back without reset
  int request_edges = 0;

  task automatic plain_switch();
    int sr_before;
    trial_name = "switch to clk_sr";
    @(posedge clk_lr);
    #(HOLD_PS);
    select_sr = 1'b1;
    do begin
      @(posedge clk_lr);
      #1;
      request_edges++;
    end while (dut.request_sr !== 1'b1 && request_edges < 100);
    if (dut.request_sr !== 1'b1) begin
      fail("switch to clk_sr: no request after 100 clk_lr cycles");
    end
    wait (selected_sr === 1'b1);
    sr_before = sr_edges;
    repeat (8) @(posedge clk_sr);
    #1;
    if (sr_edges - sr_before != 8) begin
      fail($sformatf("switch to clk_sr: %0d clk_eng edges from clk_sr in 8 cycles", sr_edges - sr_before));
    end
    @(posedge clk_lr);
    #(HOLD_PS);
    select_sr = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk_lr);
    expect_lr("switch back to clk_lr");
  endtask

  // Handshake order
  // sr_enable may only rise on a pending request, and the two gates are
  // never enabled together.
  time overlap_start = 0;
  bit  overlapping = 0;

  always @(posedge dut.sr_enable) begin
    if (watching && dut.request_sr !== 1'b1) begin
      fail($sformatf("%s: sr_enable rose with request_sr %b", trial_name, dut.request_sr));
    end
  end

  always @(dut.lr_enable or dut.sr_enable) begin
    if (dut.lr_enable === 1'b1 && dut.sr_enable === 1'b1) begin
      if (!overlapping) begin
        overlap_start = $time;
      end
      overlapping = 1;
    end else if (overlapping) begin
      overlapping = 0;
      if (watching) begin
        fail($sformatf("%s: clk_lr and clk_sr gates both enabled for %0t ps",
                       trial_name, $time - overlap_start));
      end
    end
  end

  time backstop_end = 0;

  always @(posedge dut.u_sr_backstop.arst_n) begin
    backstop_end = $time;
  end

  // Request edges that a reset moved or suppressed
  time request_rise = 0;
  int  requests_moved = 0;

  always @(posedge dut.request_sr) begin
    request_rise = $time;
  end

  // Engine reset while clk_sr answers
  // clk_sr restarts so that its next rising edge comes phase ps after the
  // request edge, and rst_eng_n falls offset ps from that edge.
  task automatic reset_trial(input int phase, input int offset);
    time select_edge;
    time request_edge;
    time reset_fall;

    stop_sr();
    @(posedge clk_lr);
    select_edge = $time + 20 * LR_PERIOD_PS;
    request_edge = select_edge + request_edges * LR_PERIOD_PS;
    start_sr(request_edge + phase - 12 * SR_PERIOD_PS);
    trial_name = $sformatf("clk_sr phase %0d ps, rst_eng_n at %0d ps", phase, offset);
    backstop_hit = 0;

    #(select_edge + HOLD_PS - $time);
    select_sr = 1'b1;
    reset_fall = longint'(request_edge) + offset;
    #(reset_fall - $time);
    rst_eng_n = 1'b0;

    #(RESET_PS);
    if (request_rise != request_edge) begin
      requests_moved++;
    end
    expect_lr(trial_name);
    select_sr = 1'b0;
    rst_eng_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_lr);
    expect_lr({trial_name, ", after the release"});
  endtask

  // Engine reset with clk_sr stopped
  // The clk_sr side cannot answer, so the backstop must clear sr_enable or
  // drop the request, and the mux must be back on clk_lr within the
  // minimum reset. clk_sr restarts before the release, so that its
  // synchronizer is flushed while the backstop holds it.
  task automatic stopped_trial(input bit selected, input int wait_ps);
    string name;
    name = selected ? "clk_sr stopped while selected" : "clk_sr stopped during a switch";
    trial_name = name;
    if (!selected) begin
      stop_sr();
    end
    @(posedge clk_lr);
    #(HOLD_PS);
    select_sr = 1'b1;
    if (selected) begin
      wait (selected_sr === 1'b1);
      repeat (4) @(posedge clk_sr);
      stop_sr();
    end
    #(wait_ps);
    rst_eng_n = 1'b0;
    #(RESET_PS);
    expect_lr(name);
    if (dut.sr_enable !== 1'b0) begin
      fail($sformatf("%s: sr_enable is %b", name, dut.sr_enable));
    end
    select_sr = 1'b0;
    start_sr($time + 1);
    repeat (8) @(posedge clk_sr);
    rst_eng_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_lr);
    expect_lr({name, ", after the release"});
  endtask

  // Engine reset with a stale request
  // clk_sr stops on the clk_sr edge numbered edges after the request rises,
  // so the request is left in the clk_sr synchronizer. The reset is released with select_sr
  // low and clk_sr restarts restart_cycles clk_sr cycles plus phase ps from
  // the backstop's end. The clk_sr side must not follow the old request.
  task automatic stale_trial(input int edges, input int restart_cycles, input int phase);
    time select_edge;
    time request_edge;
    time end_edge;
    time restart;
    int  stages;

    stop_sr();
    @(posedge clk_lr);
    select_edge = $time + 20 * LR_PERIOD_PS;
    request_edge = select_edge + request_edges * LR_PERIOD_PS;
    start_sr(request_edge + STALE_PHASE_PS - 12 * SR_PERIOD_PS);
    trial_name = $sformatf("stale request in %0d of 4 stages, restart %0d ps from the backstop end",
                           edges, restart_cycles * SR_PERIOD_PS + phase);

    #(select_edge + HOLD_PS - $time);
    select_sr = 1'b1;
    wait (dut.request_sr === 1'b1);
    repeat (edges) @(posedge clk_sr);
    stop_sr();
    stages = $countones(dut.u_sr_request.stage);
    if (request_rise != request_edge || dut.sr_enable !== 1'b0 || stages != edges) begin
      fail($sformatf("%s: clk_sr stopped with the request %0d ps from its edge, sr_enable %b, %0d synchronizer stages set",
                     trial_name, longint'(request_rise) - longint'(request_edge), dut.sr_enable, stages));
    end

    #(HOLD_PS);
    rst_eng_n = 1'b0;
    #(RESET_PS);
    expect_lr(trial_name);
    select_sr = 1'b0;
    @(posedge clk_lr);
    #(HOLD_PS);
    rst_eng_n = 1'b1;
    end_edge = lr_rise + BACKSTOP_END_CYCLES * LR_PERIOD_PS;
    restart = longint'(end_edge) + restart_cycles * SR_PERIOD_PS + phase;
    start_sr(restart);

    #((restart > end_edge ? restart : end_edge) + 12 * SR_PERIOD_PS - $time);
    if (backstop_end != end_edge) begin
      fail($sformatf("%s: backstop ended %0d ps from clk_lr edge %0d after the release",
                     trial_name, longint'(backstop_end) - longint'(end_edge), BACKSTOP_END_CYCLES));
    end
    expect_lr({trial_name, ", after the release"});
  endtask

  // Main sequence
  initial begin
    int hits;
    int hit_phases;
    int stale_failed;
    int failed_phases;
    int errors_before;
    string phase_list;

    // Power-up with every flop random, then a reset well beyond its minimum
    #(2 * RESET_PS);
    rst_eng_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_lr);
    measuring = 1;
    watching = 1;

    plain_switch();
    $display("request_sr rises on clk_lr edge %0d after select_sr", request_edges);

    stopped_trial(1'b1, 3000);
    stopped_trial(1'b1, 20000);
    stopped_trial(1'b0, 2000);
    stopped_trial(1'b0, 20000);

    // Here the clk_sr side would clear sr_enable 1,246 ps after the backstop
    reset_trial(840, -14);

    hits = 0;
    for (int o = 0; o < OFFSETS; o++) begin
      hit_phases = 0;
      phase_list = "";
      for (int p = 0; p < PHASES; p++) begin
        reset_trial(p * PHASE_STEP_PS, OFFSET_PS[o]);
        if (backstop_hit) begin
          hit_phases++;
          phase_list = {phase_list, $sformatf(" %0d", p * PHASE_STEP_PS)};
        end
      end
      hits += hit_phases;
      $display("offset %0d ps: backstop cleared a high sr_enable at %0d of %0d clk_sr phases%s%s",
               OFFSET_PS[o], hit_phases, PHASES, hit_phases > 0 ? ":" : "", phase_list);
      $fflush();
    end

    stale_failed = 0;
    for (int edges = 1; edges <= 4; edges++) begin
      for (int r = 0; r < RESTARTS; r++) begin
        failed_phases = 0;
        phase_list = "";
        for (int p = 0; p < PHASES; p++) begin
          errors_before = errors;
          stale_trial(edges, RESTART_CYCLES[r], p * PHASE_STEP_PS);
          if (errors != errors_before) begin
            failed_phases++;
            phase_list = {phase_list, $sformatf(" %0d", p * PHASE_STEP_PS)};
          end
        end
        stale_failed += failed_phases;
        $display("stale request in %0d of 4 stages, clk_sr restart %0d ps from the backstop end: %0d of %0d phases failed%s%s",
                 edges, RESTART_CYCLES[r] * SR_PERIOD_PS, failed_phases, PHASES,
                 failed_phases > 0 ? ":" : "", phase_list);
        $fflush();
      end
    end

    measuring = 0;
    $display("%0d reset trials in the sweep, %0d with the backstop against a running clk_sr, %0d without a request on the expected edge",
             OFFSETS * PHASES, hits, requests_moved);
    $display("%0d stale request trials, %0d failed", 4 * RESTARTS * PHASES, stale_failed);
    $display("%0d clk_eng edges, shortest high phase %0t ps, shortest low phase %0t ps",
             eng_edges, min_high, min_low);
    if (min_high < MIN_PHASE_PS || min_low < MIN_PHASE_PS) begin
      fail($sformatf("shortest clk_eng phases: high %0t ps, low %0t ps", min_high, min_low));
    end
    if (errors == 0) begin
      $display("PASS mux_reset");
    end else begin
      $display("FAIL mux_reset: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    fail("watchdog");
    $display("FAIL mux_reset: %0d errors", errors);
    $finish;
  end

endmodule

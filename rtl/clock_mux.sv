// Glitch-free mux of clk_lr and clk_sr into clk_eng, and the test mux of clk_fab.
// Each source has its own ICG, enabled by a flop in that source's domain. The
// clk_lr side decides: to pass clk_sr it first turns its own gate off and then
// raises a request, which the clk_sr side follows through a synchronizer; to
// return it drops the request and turns on only when its synchronizer shows the
// clk_sr enable low. The request is four-phase, so neither side can turn on while
// the other is on or about to be. clk_scan is the third input of the same OR.
module clock_mux (
  input  logic clk_lr,
  input  logic clk_sr,
  input  logic clk_scan,
  input  logic clk_fab,
  input  logic test_mode,
  input  logic rst_eng_n,
  input  logic select_sr,
  output logic clk_eng,
  output logic clk_fab_root,
  output logic selected_sr
);

  // Engine reset and the mux
  // rst_eng_n selects clk_lr, but clk_sr must keep running the engine until the
  // engine's own reset synchronizer has cleared sample_ready and raised eng_rst,
  // at most five clk_sr edges after rst_eng_n falls (counting the first edge
  // that could capture it). The request falls at least two clk_lr cycles after
  // rst_eng_n, and the clk_sr side takes five more edges to follow, so the last
  // clk_sr pulse is at least the sixth.
  //
  // The backstop clears the clk_sr enable asynchronously, so it must come
  // only after a running clk_sr side has followed a dropped request. From the
  // first clk_lr edge after rst_eng_n falls, a request that rises on that edge
  // is answered after at most 6 clk_sr and 4 clk_lr cycles and then followed
  // down after 6 more clk_sr cycles, 18.3 ns with every synchronizer a cycle
  // late. The backstop completes after 29 clk_lr cycles (24.2 ns), so it acts
  // only when clk_sr is stopped or at power-up, when the request and the clk_sr
  // enable are unknown. It then lets the request drop without an answer, and
  // the clk_lr side starts once it sees the clk_sr enable low.
  localparam int BACKSTOP_STAGES  = 28;
  localparam int SR_FOLLOW_STAGES = 4;

  // clk_lr side
  logic                       lr_reset;
  logic                       lr_select;
  logic                       lr_sees_sr;
  logic                       want_sr;
  logic                       request_sr;
  logic                       lr_enable;
  logic [BACKSTOP_STAGES-1:0] backstop;

  sync_cell u_lr_reset (
    .clk(clk_lr),
    .d  (~rst_eng_n),
    .q  (lr_reset)
  );

  sync_cell u_lr_select (
    .clk(clk_lr),
    .d  (select_sr),
    .q  (lr_select)
  );

  sync_cell u_lr_sees_sr (
    .clk(clk_lr),
    .d  (selected_sr),
    .q  (lr_sees_sr)
  );

  assign want_sr = lr_select && !lr_reset;

  // The request rises once the clk_lr gate is off, and falls only after the
  // clk_sr side has answered it or the backstop has shut that side.
  always_ff @(posedge clk_lr) begin
    if (want_sr) begin
      request_sr <= request_sr || !lr_enable;
    end else begin
      request_sr <= request_sr && !lr_sees_sr && !backstop[BACKSTOP_STAGES-1];
    end
    lr_enable <= !want_sr && !request_sr && !lr_sees_sr;
    backstop  <= {backstop[BACKSTOP_STAGES-2:0], lr_reset};
  end

  // clk_sr side
  logic sr_request;
  logic sr_force_off;
  logic sr_enable;

  sync_cell #(.STAGES(SR_FOLLOW_STAGES)) u_sr_request (
    .clk(clk_sr),
    .d  (request_sr),
    .q  (sr_request)
  );

  // The backstop clears sr_enable at once. Its release waits until the
  // request synchronizer has been refilled, since a clk_sr that stopped in
  // mid-switch leaves an old request there, which sr_enable must not follow.
  reset_sync #(.STAGES(SR_FOLLOW_STAGES + 1)) u_sr_backstop (
    .clk   (clk_sr),
    .arst_n(~backstop[BACKSTOP_STAGES-1]),
    .rst   (sr_force_off)
  );

  always_ff @(posedge clk_sr or posedge sr_force_off) begin
    if (sr_force_off) begin
      sr_enable <= 1'b0;
    end else begin
      sr_enable <= sr_request;
    end
  end

  assign selected_sr = sr_enable;

  // Gates and OR
  // The constraints name u_gate_lr, u_gate_sr and u_gate_scan and cut the
  // CLK to GCLK arcs of the gates that a mode leaves off.
  logic gated_lr;
  logic gated_sr;
  logic gated_scan;

  ICGx2_ASAP7_75t_R u_gate_lr (
    .CLK (clk_lr),
    .ENA (lr_enable && !test_mode),
    .SE  (1'b0),
    .GCLK(gated_lr)
  );

  ICGx2_ASAP7_75t_R u_gate_sr (
    .CLK (clk_sr),
    .ENA (sr_enable && !test_mode),
    .SE  (1'b0),
    .GCLK(gated_sr)
  );

  ICGx2_ASAP7_75t_R u_gate_scan (
    .CLK (clk_scan),
    .ENA (test_mode),
    .SE  (1'b0),
    .GCLK(gated_scan)
  );

  OR3x2_ASAP7_75t_R u_clock_or (
    .A(gated_lr),
    .B(gated_sr),
    .C(gated_scan),
    .Y(clk_eng)
  );

  // clk_fab root: clk_scan in test mode
  AO22x2_ASAP7_75t_R u_fab_test_mux (
    .A1(clk_fab),
    .A2(!test_mode),
    .B1(clk_scan),
    .B2(test_mode),
    .Y (clk_fab_root)
  );

endmodule

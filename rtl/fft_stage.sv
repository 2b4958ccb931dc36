// One single-path delay-feedback butterfly of the coarse FFT (BF2I, or BF2II with ROTATE).
// The delay line holds SPAN samples and moves only on a valid input, so the
// stage stalls with its input. The line runs on a clock gated by the valid
// input rather than through a hold multiplexer on every bit. The position
// counter starts at INIT, the stage's position when the first sample of a
// segment enters the FFT.
// With REAL set the stage takes and gives real data and has no imaginary path.
// WIDTH is at least IN_WIDTH and holds every sum exactly.
module fft_stage #(
  parameter int SPAN     = 64,
  parameter int IN_WIDTH = 12,
  parameter int WIDTH    = 13,
  parameter bit ROTATE   = 1'b0,
  parameter bit REAL     = 1'b0,
  parameter int INIT     = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  input  logic                       in_negate_im,
  output logic                       out_valid,
  output logic signed [WIDTH-1:0]    out_re,
  output logic signed [WIDTH-1:0]    out_im
);

  localparam int SPAN_BIT   = $clog2(SPAN);
  localparam int COUNT_BITS = ROTATE ? SPAN_BIT + 2 : SPAN_BIT + 1;

  logic                    clk_line;
  logic [COUNT_BITS-1:0]   position;
  logic                    upper;
  logic                    rotate_now;
  logic                    subtract_im;
  logic signed [WIDTH-1:0] line_re [SPAN];
  logic signed [WIDTH-1:0] first_re;
  logic signed [WIDTH-1:0] first_im;
  logic signed [WIDTH-1:0] second_re;
  logic signed [WIDTH-1:0] second_im;
  logic signed [WIDTH-1:0] sum_re;
  logic signed [WIDTH-1:0] sum_im;
  logic signed [WIDTH-1:0] diff_re;

  // Position in the block
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= COUNT_BITS'(INIT);
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  assign upper      = position[SPAN_BIT];
  assign rotate_now = ROTATE && upper && position[COUNT_BITS-1];

  // Butterfly, with the -j of BF2II taken as a swap and a sign change
  assign first_re    = line_re[SPAN-1];
  assign second_re   = rotate_now ? WIDTH'(in_im) : WIDTH'(in_re);
  assign second_im   = rotate_now ? WIDTH'(in_re) : WIDTH'(in_im);
  assign subtract_im = rotate_now ^ in_negate_im;

  assign sum_re  = first_re + second_re;
  assign diff_re = first_re - second_re;
  assign sum_im  = subtract_im ? first_im - second_im : first_im + second_im;

  // Delay lines. They hold no reset, so the gate needs no enable in reset.
  clock_gate u_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .clk_gated(clk_line)
  );

  always_ff @(posedge clk_line) begin
    line_re[0] <= upper ? diff_re : WIDTH'(in_re);
    for (int i = 1; i < SPAN; i++) begin
      line_re[i] <= line_re[i-1];
    end
  end

  if (REAL) begin : g_real
    assign first_im = '0;
  end else begin : g_complex
    logic signed [WIDTH-1:0] line_im [SPAN];
    logic signed [WIDTH-1:0] diff_im;

    assign diff_im = subtract_im ? first_im + second_im : first_im - second_im;

    always_ff @(posedge clk_line) begin
      line_im[0] <= upper ? diff_im : WIDTH'(in_im);
      for (int i = 1; i < SPAN; i++) begin
        line_im[i] <= line_im[i-1];
      end
    end

    assign first_im = line_im[SPAN-1];
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= upper ? sum_re : first_re;
    out_im <= upper ? sum_im : first_im;
  end

endmodule

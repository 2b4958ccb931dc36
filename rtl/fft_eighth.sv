// W8 twiddle of the coarse FFT, with exponents 0, 2, 1 and 3 at positions 1, 3, 5 and 7.
// W8^1 and W8^3 use 1/sqrt(2) (2896 = 16 x 181 in Q1.12) on re + im and
// im - re, so a rounded product is (181 t + 128) >> 8, a carry-save sum of
// shifted parts that is added over two cycles, low bits first. For exponents 2
// and 3 the imaginary part leaves with its sign inverted and out_negate_im
// set, and the last butterfly subtracts it, which saves a negation here.
module fft_eighth #(
  parameter int WIDTH = 18,
  parameter int INIT  = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_valid,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic                    out_negate_im
);

  localparam int TAPS       = 5;
  localparam int ROWS       = 2 * TAPS + 1;
  localparam int SUM_WIDTH  = WIDTH + 8;
  localparam int SPLIT      = 13;
  localparam int HIGH_WIDTH = SUM_WIDTH - SPLIT;

  localparam int SHIFTS [TAPS] = '{7, 5, 4, 2, 0};

  // Carry-save tree: each level turns every group of three rows into a sum
  // row and a carry row, until two rows are left.
  function automatic logic [1:0][SUM_WIDTH-1:0] reduce(
      input logic [ROWS-1:0][SUM_WIDTH-1:0] rows);
    logic [ROWS-1:0][SUM_WIDTH-1:0] level;
    logic [ROWS-1:0][SUM_WIDTH-1:0] next;
    int left;
    int groups;
    level = rows;
    left = ROWS;
    while (left > 2) begin
      groups = left / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
        next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                       | (level[3*g+1] & level[3*g+2])) << 1;
      end
      for (int r = 3 * groups; r < left; r++) begin
        next[r-groups] = level[r];
      end
      level = next;
      left = left - groups;
    end
    reduce = level[1:0];
  endfunction

  logic [2:0] position;
  logic [2:0] valid;

  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_sum;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_diff;

  logic [1:0]                a_exponent;
  logic signed [WIDTH-1:0]   a_re;
  logic signed [WIDTH-1:0]   a_im;
  logic [1:0][SUM_WIDTH-1:0] a_sum;
  logic [1:0][SUM_WIDTH-1:0] a_diff;

  logic [SPLIT:0]             low_sum;
  logic [SPLIT:0]             low_diff;
  logic [1:0]                 b_exponent;
  logic signed [WIDTH-1:0]    b_re;
  logic signed [WIDTH-1:0]    b_im;
  logic [SPLIT-9:0]           b_low_sum;
  logic [SPLIT-9:0]           b_low_diff;
  logic                       b_carry_sum;
  logic                       b_carry_diff;
  logic [1:0][HIGH_WIDTH-1:0] b_high_sum;
  logic [1:0][HIGH_WIDTH-1:0] b_high_diff;

  logic [HIGH_WIDTH-1:0]   high_sum;
  logic [HIGH_WIDTH-1:0]   high_diff;
  logic signed [WIDTH-1:0] rounded_sum;
  logic signed [WIDTH-1:0] rounded_diff;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 3'(INIT);
      valid <= '0;
    end else begin
      if (in_valid) begin
        position <= position + 1'b1;
      end
      valid <= {valid[1:0], in_valid};
    end
  end

  // 181 (re + im) + 128 and 181 (im - re) + 128, with -re taken as its
  // complement and the missing ones (181 in all) in the constant
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      rows_sum[2*k] = SUM_WIDTH'(in_re) << SHIFTS[k];
      rows_sum[2*k+1] = SUM_WIDTH'(in_im) << SHIFTS[k];
      rows_diff[2*k] = ~SUM_WIDTH'(in_re) << SHIFTS[k];
      rows_diff[2*k+1] = SUM_WIDTH'(in_im) << SHIFTS[k];
    end
    rows_sum[2*TAPS] = SUM_WIDTH'(128);
    rows_diff[2*TAPS] = SUM_WIDTH'(128 + 181);
  end

  always_ff @(posedge clk) begin
    case (position)
      3'd3:    a_exponent <= 2'd2;
      3'd5:    a_exponent <= 2'd1;
      3'd7:    a_exponent <= 2'd3;
      default: a_exponent <= 2'd0;
    endcase
    a_re <= in_re;
    a_im <= in_im;
    a_sum <= reduce(rows_sum);
    a_diff <= reduce(rows_diff);
  end

  // Bits 0 to 12 of the final sums, of which bits 8 to 12 are kept
  assign low_sum = (SPLIT + 1)'(a_sum[0][SPLIT-1:0]) + (SPLIT + 1)'(a_sum[1][SPLIT-1:0]);
  assign low_diff = (SPLIT + 1)'(a_diff[0][SPLIT-1:0]) + (SPLIT + 1)'(a_diff[1][SPLIT-1:0]);

  always_ff @(posedge clk) begin
    b_exponent <= a_exponent;
    b_re <= a_re;
    b_im <= a_im;
    b_low_sum <= low_sum[SPLIT-1:8];
    b_low_diff <= low_diff[SPLIT-1:8];
    b_carry_sum <= low_sum[SPLIT];
    b_carry_diff <= low_diff[SPLIT];
    b_high_sum <= {a_sum[1][SUM_WIDTH-1:SPLIT], a_sum[0][SUM_WIDTH-1:SPLIT]};
    b_high_diff <= {a_diff[1][SUM_WIDTH-1:SPLIT], a_diff[0][SUM_WIDTH-1:SPLIT]};
  end

  // High bits, rounding and select
  assign high_sum     = b_high_sum[0] + b_high_sum[1] + HIGH_WIDTH'(b_carry_sum);
  assign high_diff    = b_high_diff[0] + b_high_diff[1] + HIGH_WIDTH'(b_carry_diff);
  assign rounded_sum  = {high_sum, b_low_sum};
  assign rounded_diff = {high_diff, b_low_diff};

  always_ff @(posedge clk) begin
    case (b_exponent)
      2'd1: begin
        out_re <= rounded_sum;
        out_im <= rounded_diff;
      end
      2'd2: begin
        out_re <= b_im;
        out_im <= b_re;
      end
      2'd3: begin
        out_re <= rounded_diff;
        out_im <= rounded_sum;
      end
      default: begin
        out_re <= b_re;
        out_im <= b_im;
      end
    endcase
    out_negate_im <= b_exponent[1];
  end

  assign out_valid = valid[2];

endmodule

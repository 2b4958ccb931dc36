// W8 twiddle of the coarse FFT, with exponents 0, 2, 1 and 3 at positions 1, 3, 5 and 7.
// W8^1 and W8^3 use 1/sqrt(2) (2896 = 16 x 181 in Q1.12) on re + im and
// im - re, so a rounded product is (181 t + 128) >> 8, built from two partial
// sums. For exponents 2 and 3 the imaginary part leaves with its sign
// inverted and out_negate_im set, and the last butterfly subtracts it, which
// saves a negation here.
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

  localparam int PART_WIDTH = WIDTH + 9;

  logic [2:0] position;
  logic [2:0] valid;

  logic [1:0]              a_exponent;
  logic signed [WIDTH-1:0] a_re;
  logic signed [WIDTH-1:0] a_im;
  logic signed [WIDTH:0]   a_sum;
  logic signed [WIDTH:0]   a_diff;

  logic [1:0]                   b_exponent;
  logic signed [WIDTH-1:0]      b_re;
  logic signed [WIDTH-1:0]      b_im;
  logic signed [PART_WIDTH-1:0] b_sum_high;
  logic signed [PART_WIDTH-1:0] b_sum_low;
  logic signed [PART_WIDTH-1:0] b_diff_high;
  logic signed [PART_WIDTH-1:0] b_diff_low;

  logic signed [PART_WIDTH-1:0] scaled_sum;
  logic signed [PART_WIDTH-1:0] scaled_diff;
  logic signed [WIDTH-1:0]      rounded_sum;
  logic signed [WIDTH-1:0]      rounded_diff;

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

  // Sum and difference
  always_ff @(posedge clk) begin
    case (position)
      3'd3:    a_exponent <= 2'd2;
      3'd5:    a_exponent <= 2'd1;
      3'd7:    a_exponent <= 2'd3;
      default: a_exponent <= 2'd0;
    endcase
    a_re <= in_re;
    a_im <= in_im;
    a_sum <= (WIDTH + 1)'(in_re) + (WIDTH + 1)'(in_im);
    a_diff <= (WIDTH + 1)'(in_im) - (WIDTH + 1)'(in_re);
  end

  // 181 t = (128 + 32) t + (16 + 4 + 1) t
  always_ff @(posedge clk) begin
    b_exponent <= a_exponent;
    b_re <= a_re;
    b_im <= a_im;
    b_sum_high <= (PART_WIDTH'(a_sum) <<< 7) + (PART_WIDTH'(a_sum) <<< 5);
    b_sum_low <= (PART_WIDTH'(a_sum) <<< 4) + (PART_WIDTH'(a_sum) <<< 2) + PART_WIDTH'(a_sum);
    b_diff_high <= (PART_WIDTH'(a_diff) <<< 7) + (PART_WIDTH'(a_diff) <<< 5);
    b_diff_low <= (PART_WIDTH'(a_diff) <<< 4) + (PART_WIDTH'(a_diff) <<< 2) + PART_WIDTH'(a_diff);
  end

  // Round and select
  assign scaled_sum   = b_sum_high + b_sum_low + PART_WIDTH'(128);
  assign scaled_diff  = b_diff_high + b_diff_low + PART_WIDTH'(128);
  assign rounded_sum  = WIDTH'(scaled_sum >>> 8);
  assign rounded_diff = WIDTH'(scaled_diff >>> 8);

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

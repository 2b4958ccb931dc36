// Twiddle multiplier of the coarse FFT after a BF2II pair, for a POINTS-point block.
// Position p has exponent e = n3 f, with n3 its low bits and f = 0, 2, 1, 3 by
// quarter, and the unit gives re' = (re c + im s + 2048) >> 12 and
// im' = (im c - re s + 2048) >> 12 with c and s from a table of W128^e (W32^e
// is W128^4e). Each output is a carry-save sum of Booth digit multiples,
// reduced in two cycles and added in two more, low bits first, so that no
// carry runs further than 14 bits.
module fft_twiddle #(
  parameter int POINTS = 128,
  parameter int WIDTH  = 14,
  parameter int INIT   = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_valid,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int POSITION_BITS = $clog2(POINTS);
  localparam int PART_BITS     = POSITION_BITS - 2;
  localparam int COEF_WIDTH    = 14;
  localparam int DIGITS        = COEF_WIDTH / 2;
  localparam int ROWS          = 2 * DIGITS + 1;
  localparam int KEPT          = 4;
  localparam int SUM_WIDTH     = WIDTH + 12;
  localparam int SPLIT         = 14;
  localparam int HIGH_WIDTH    = SUM_WIDTH - SPLIT;

  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } digit_t;

  // c and s of W128^e in Q1.12
  function automatic logic [2*COEF_WIDTH-1:0] rom(input logic [6:0] exponent);
    case (exponent)
      7'd0: rom = {14'sd4096, 14'sd0};
      7'd1: rom = {14'sd4091, 14'sd201};
      7'd2: rom = {14'sd4076, 14'sd401};
      7'd3: rom = {14'sd4052, 14'sd601};
      7'd4: rom = {14'sd4017, 14'sd799};
      7'd5: rom = {14'sd3973, 14'sd995};
      7'd6: rom = {14'sd3920, 14'sd1189};
      7'd7: rom = {14'sd3857, 14'sd1380};
      7'd8: rom = {14'sd3784, 14'sd1567};
      7'd9: rom = {14'sd3703, 14'sd1751};
      7'd10: rom = {14'sd3612, 14'sd1931};
      7'd11: rom = {14'sd3513, 14'sd2106};
      7'd12: rom = {14'sd3406, 14'sd2276};
      7'd13: rom = {14'sd3290, 14'sd2440};
      7'd14: rom = {14'sd3166, 14'sd2598};
      7'd15: rom = {14'sd3035, 14'sd2751};
      7'd16: rom = {14'sd2896, 14'sd2896};
      7'd17: rom = {14'sd2751, 14'sd3035};
      7'd18: rom = {14'sd2598, 14'sd3166};
      7'd19: rom = {14'sd2440, 14'sd3290};
      7'd20: rom = {14'sd2276, 14'sd3406};
      7'd21: rom = {14'sd2106, 14'sd3513};
      7'd22: rom = {14'sd1931, 14'sd3612};
      7'd23: rom = {14'sd1751, 14'sd3703};
      7'd24: rom = {14'sd1567, 14'sd3784};
      7'd25: rom = {14'sd1380, 14'sd3857};
      7'd26: rom = {14'sd1189, 14'sd3920};
      7'd27: rom = {14'sd995, 14'sd3973};
      7'd28: rom = {14'sd799, 14'sd4017};
      7'd29: rom = {14'sd601, 14'sd4052};
      7'd30: rom = {14'sd401, 14'sd4076};
      7'd31: rom = {14'sd201, 14'sd4091};
      7'd32: rom = {14'sd0, 14'sd4096};
      7'd33: rom = {-14'sd201, 14'sd4091};
      7'd34: rom = {-14'sd401, 14'sd4076};
      7'd36: rom = {-14'sd799, 14'sd4017};
      7'd38: rom = {-14'sd1189, 14'sd3920};
      7'd39: rom = {-14'sd1380, 14'sd3857};
      7'd40: rom = {-14'sd1567, 14'sd3784};
      7'd42: rom = {-14'sd1931, 14'sd3612};
      7'd44: rom = {-14'sd2276, 14'sd3406};
      7'd45: rom = {-14'sd2440, 14'sd3290};
      7'd46: rom = {-14'sd2598, 14'sd3166};
      7'd48: rom = {-14'sd2896, 14'sd2896};
      7'd50: rom = {-14'sd3166, 14'sd2598};
      7'd51: rom = {-14'sd3290, 14'sd2440};
      7'd52: rom = {-14'sd3406, 14'sd2276};
      7'd54: rom = {-14'sd3612, 14'sd1931};
      7'd56: rom = {-14'sd3784, 14'sd1567};
      7'd57: rom = {-14'sd3857, 14'sd1380};
      7'd58: rom = {-14'sd3920, 14'sd1189};
      7'd60: rom = {-14'sd4017, 14'sd799};
      7'd62: rom = {-14'sd4076, 14'sd401};
      7'd63: rom = {-14'sd4091, 14'sd201};
      7'd66: rom = {-14'sd4076, -14'sd401};
      7'd69: rom = {-14'sd3973, -14'sd995};
      7'd72: rom = {-14'sd3784, -14'sd1567};
      7'd75: rom = {-14'sd3513, -14'sd2106};
      7'd78: rom = {-14'sd3166, -14'sd2598};
      7'd81: rom = {-14'sd2751, -14'sd3035};
      7'd84: rom = {-14'sd2276, -14'sd3406};
      7'd87: rom = {-14'sd1751, -14'sd3703};
      7'd90: rom = {-14'sd1189, -14'sd3920};
      7'd93: rom = {-14'sd601, -14'sd4052};
      default: rom = '0;
    endcase
  endfunction

  // Exponent in units of 2 pi / 128
  function automatic logic [6:0] exponent_at(input logic [POSITION_BITS-1:0] place);
    logic [1:0]           quarter;
    logic [PART_BITS-1:0] part;
    quarter = place[POSITION_BITS-1 -: 2];
    part = place[PART_BITS-1:0];
    exponent_at = ((quarter[1] ? 7'(part) : 7'd0) + (quarter[0] ? 7'(part) << 1 : 7'd0))
                  << (7 - POSITION_BITS);
  endfunction

  // Radix-4 Booth digits, digit j from bits 2j+1, 2j and 2j-1
  function automatic digit_t [DIGITS-1:0] booth(input logic [COEF_WIDTH-1:0] value);
    logic [COEF_WIDTH:0] bits;
    bits = {value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      booth[j].negative = bits[2*j+2];
      booth[j].two = (bits[2*j+2] ^ bits[2*j+1]) & !(bits[2*j+1] ^ bits[2*j]);
      booth[j].one = bits[2*j+1] ^ bits[2*j];
    end
  endfunction

  // Digit multiple, inverted when negative. The one that completes the
  // negation is added in a free column of the next row.
  function automatic logic [SUM_WIDTH-1:0] multiple(input logic signed [WIDTH-1:0] value,
                                                    input digit_t digit, input logic negate);
    logic [SUM_WIDTH-1:0] magnitude;
    magnitude = digit.two ? SUM_WIDTH'(value) << 1 : digit.one ? SUM_WIDTH'(value) : '0;
    multiple = magnitude ^ {SUM_WIDTH{digit.negative ^ negate}};
  endfunction

  // Carry-save tree: each level turns every group of three rows into a sum
  // row and a carry row, until no more than target rows are left.
  function automatic logic [ROWS-1:0][SUM_WIDTH-1:0] reduce(
      input logic [ROWS-1:0][SUM_WIDTH-1:0] rows, input int count, input int target);
    logic [ROWS-1:0][SUM_WIDTH-1:0] level;
    logic [ROWS-1:0][SUM_WIDTH-1:0] next;
    int left;
    int groups;
    level = rows;
    left = count;
    while (left > target) begin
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
    reduce = level;
  endfunction

  logic [POSITION_BITS-1:0] position;
  logic [6:0]               exponent;
  logic [COEF_WIDTH-1:0]    table_cos;
  logic [COEF_WIDTH-1:0]    table_sin;
  logic [4:0]               valid;

  logic signed [WIDTH-1:0] a_re;
  logic signed [WIDTH-1:0] a_im;
  digit_t [DIGITS-1:0]     a_cos;
  digit_t [DIGITS-1:0]     a_sin;

  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_re;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_im;
  logic [KEPT-1:0][SUM_WIDTH-1:0] b_re;
  logic [KEPT-1:0][SUM_WIDTH-1:0] b_im;

  logic [ROWS-1:0][SUM_WIDTH-1:0] kept_re;
  logic [ROWS-1:0][SUM_WIDTH-1:0] kept_im;
  logic [1:0][SUM_WIDTH-1:0]      c_re;
  logic [1:0][SUM_WIDTH-1:0]      c_im;

  logic [SPLIT:0]             low_re;
  logic [SPLIT:0]             low_im;
  logic [1:0]                 d_low_re;
  logic [1:0]                 d_low_im;
  logic                       d_carry_re;
  logic                       d_carry_im;
  logic [1:0][HIGH_WIDTH-1:0] d_high_re;
  logic [1:0][HIGH_WIDTH-1:0] d_high_im;
  logic [HIGH_WIDTH-1:0]      high_re;
  logic [HIGH_WIDTH-1:0]      high_im;

  // The coefficient registers hold the twiddle of the next input, the
  // exponent register that of the input after it, and the counter runs one
  // position further ahead. The table is then read straight from a flop, and
  // the digits are recoded straight from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= POSITION_BITS'(INIT + 2);
      exponent <= exponent_at(POSITION_BITS'(INIT + 1));
      {table_cos, table_sin} <= rom(exponent_at(POSITION_BITS'(INIT)));
    end else if (in_valid) begin
      position <= position + 1'b1;
      exponent <= exponent_at(position);
      {table_cos, table_sin} <= rom(exponent);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  // Operands and digits
  always_ff @(posedge clk) begin
    a_re <= in_re;
    a_im <= in_im;
    a_cos <= booth(table_cos);
    a_sin <= booth(table_sin);
  end

  // Rows of re c + im s for re' and of im c - re s for im'. Row j of each
  // product starts at column 2j, and the last row holds the negation ones of
  // both products' top digits and the rounding constant.
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      rows_re[j] = multiple(a_re, a_cos[j], 1'b0) << (2 * j);
      rows_re[DIGITS+j] = multiple(a_im, a_sin[j], 1'b0) << (2 * j);
      rows_im[j] = multiple(a_im, a_cos[j], 1'b0) << (2 * j);
      rows_im[DIGITS+j] = multiple(a_re, a_sin[j], 1'b1) << (2 * j);
      if (j > 0) begin
        rows_re[j][2*j-2] = a_cos[j-1].negative;
        rows_re[DIGITS+j][2*j-2] = a_sin[j-1].negative;
        rows_im[j][2*j-2] = a_cos[j-1].negative;
        rows_im[DIGITS+j][2*j-2] = !a_sin[j-1].negative;
      end
    end
    rows_re[2*DIGITS] = SUM_WIDTH'(2048);
    rows_im[2*DIGITS] = SUM_WIDTH'(2048);
    rows_re[2*DIGITS][2*DIGITS-1 -: 2] = 2'(a_cos[DIGITS-1].negative)
                                          + 2'(a_sin[DIGITS-1].negative);
    rows_im[2*DIGITS][2*DIGITS-1 -: 2] = 2'(a_cos[DIGITS-1].negative)
                                          + 2'(!a_sin[DIGITS-1].negative);
  end

  always_ff @(posedge clk) begin
    b_re <= (KEPT * SUM_WIDTH)'(reduce(rows_re, ROWS, KEPT));
    b_im <= (KEPT * SUM_WIDTH)'(reduce(rows_im, ROWS, KEPT));
  end

  // Last two levels of the tree
  assign kept_re = (ROWS * SUM_WIDTH)'(b_re);
  assign kept_im = (ROWS * SUM_WIDTH)'(b_im);

  always_ff @(posedge clk) begin
    c_re <= (2 * SUM_WIDTH)'(reduce(kept_re, KEPT, 2));
    c_im <= (2 * SUM_WIDTH)'(reduce(kept_im, KEPT, 2));
  end

  // Low bits of the final sums
  assign low_re = (SPLIT + 1)'(c_re[0][SPLIT-1:0]) + (SPLIT + 1)'(c_re[1][SPLIT-1:0]);
  assign low_im = (SPLIT + 1)'(c_im[0][SPLIT-1:0]) + (SPLIT + 1)'(c_im[1][SPLIT-1:0]);

  always_ff @(posedge clk) begin
    d_low_re <= low_re[SPLIT-1 -: 2];
    d_low_im <= low_im[SPLIT-1 -: 2];
    d_carry_re <= low_re[SPLIT];
    d_carry_im <= low_im[SPLIT];
    d_high_re <= {c_re[1][SUM_WIDTH-1:SPLIT], c_re[0][SUM_WIDTH-1:SPLIT]};
    d_high_im <= {c_im[1][SUM_WIDTH-1:SPLIT], c_im[0][SUM_WIDTH-1:SPLIT]};
  end

  // High bits and outputs
  assign high_re = d_high_re[0] + d_high_re[1] + HIGH_WIDTH'(d_carry_re);
  assign high_im = d_high_im[0] + d_high_im[1] + HIGH_WIDTH'(d_carry_im);

  always_ff @(posedge clk) begin
    out_re <= {high_re, d_low_re};
    out_im <= {high_im, d_low_im};
  end

  assign out_valid = valid[4];

endmodule

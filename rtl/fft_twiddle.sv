// Twiddle multiplier of the coarse FFT after a BF2II pair, for a POINTS-point block.
// Position p in the block has exponent e = n3 f, with n3 the low bits of p and
// f = 0, 2, 1, 3 for its quarter. W = c - j s comes from a table of W128^e
// (W32^e is W128^4e). We use three products, k1 = c (re + im),
// k2 = re (-s - c) and k3 = im (c - s), so re c + im s = k1 - k3 and
// im c - re s = k1 + k2, each rounded once at bit 12. Every product is
// formed as two halves, on the coefficient's low 7 bits (unsigned) and its
// high 7 bits (signed), and the halves are summed with the final addition.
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
  localparam int HALF_WIDTH    = WIDTH + 8;
  localparam int SUM_WIDTH     = WIDTH + COEF_WIDTH + 2;

  function automatic logic [3*COEF_WIDTH-1:0] rom(input logic [6:0] exponent);
    case (exponent)
      7'd0: rom = {14'sd4096, -14'sd4096, 14'sd4096};
      7'd1: rom = {14'sd4091, -14'sd4292, 14'sd3890};
      7'd2: rom = {14'sd4076, -14'sd4477, 14'sd3675};
      7'd3: rom = {14'sd4052, -14'sd4653, 14'sd3451};
      7'd4: rom = {14'sd4017, -14'sd4816, 14'sd3218};
      7'd5: rom = {14'sd3973, -14'sd4968, 14'sd2978};
      7'd6: rom = {14'sd3920, -14'sd5109, 14'sd2731};
      7'd7: rom = {14'sd3857, -14'sd5237, 14'sd2477};
      7'd8: rom = {14'sd3784, -14'sd5351, 14'sd2217};
      7'd9: rom = {14'sd3703, -14'sd5454, 14'sd1952};
      7'd10: rom = {14'sd3612, -14'sd5543, 14'sd1681};
      7'd11: rom = {14'sd3513, -14'sd5619, 14'sd1407};
      7'd12: rom = {14'sd3406, -14'sd5682, 14'sd1130};
      7'd13: rom = {14'sd3290, -14'sd5730, 14'sd850};
      7'd14: rom = {14'sd3166, -14'sd5764, 14'sd568};
      7'd15: rom = {14'sd3035, -14'sd5786, 14'sd284};
      7'd16: rom = {14'sd2896, -14'sd5792, 14'sd0};
      7'd17: rom = {14'sd2751, -14'sd5786, -14'sd284};
      7'd18: rom = {14'sd2598, -14'sd5764, -14'sd568};
      7'd19: rom = {14'sd2440, -14'sd5730, -14'sd850};
      7'd20: rom = {14'sd2276, -14'sd5682, -14'sd1130};
      7'd21: rom = {14'sd2106, -14'sd5619, -14'sd1407};
      7'd22: rom = {14'sd1931, -14'sd5543, -14'sd1681};
      7'd23: rom = {14'sd1751, -14'sd5454, -14'sd1952};
      7'd24: rom = {14'sd1567, -14'sd5351, -14'sd2217};
      7'd25: rom = {14'sd1380, -14'sd5237, -14'sd2477};
      7'd26: rom = {14'sd1189, -14'sd5109, -14'sd2731};
      7'd27: rom = {14'sd995, -14'sd4968, -14'sd2978};
      7'd28: rom = {14'sd799, -14'sd4816, -14'sd3218};
      7'd29: rom = {14'sd601, -14'sd4653, -14'sd3451};
      7'd30: rom = {14'sd401, -14'sd4477, -14'sd3675};
      7'd31: rom = {14'sd201, -14'sd4292, -14'sd3890};
      7'd32: rom = {14'sd0, -14'sd4096, -14'sd4096};
      7'd33: rom = {-14'sd201, -14'sd3890, -14'sd4292};
      7'd34: rom = {-14'sd401, -14'sd3675, -14'sd4477};
      7'd36: rom = {-14'sd799, -14'sd3218, -14'sd4816};
      7'd38: rom = {-14'sd1189, -14'sd2731, -14'sd5109};
      7'd39: rom = {-14'sd1380, -14'sd2477, -14'sd5237};
      7'd40: rom = {-14'sd1567, -14'sd2217, -14'sd5351};
      7'd42: rom = {-14'sd1931, -14'sd1681, -14'sd5543};
      7'd44: rom = {-14'sd2276, -14'sd1130, -14'sd5682};
      7'd45: rom = {-14'sd2440, -14'sd850, -14'sd5730};
      7'd46: rom = {-14'sd2598, -14'sd568, -14'sd5764};
      7'd48: rom = {-14'sd2896, 14'sd0, -14'sd5792};
      7'd50: rom = {-14'sd3166, 14'sd568, -14'sd5764};
      7'd51: rom = {-14'sd3290, 14'sd850, -14'sd5730};
      7'd52: rom = {-14'sd3406, 14'sd1130, -14'sd5682};
      7'd54: rom = {-14'sd3612, 14'sd1681, -14'sd5543};
      7'd56: rom = {-14'sd3784, 14'sd2217, -14'sd5351};
      7'd57: rom = {-14'sd3857, 14'sd2477, -14'sd5237};
      7'd58: rom = {-14'sd3920, 14'sd2731, -14'sd5109};
      7'd60: rom = {-14'sd4017, 14'sd3218, -14'sd4816};
      7'd62: rom = {-14'sd4076, 14'sd3675, -14'sd4477};
      7'd63: rom = {-14'sd4091, 14'sd3890, -14'sd4292};
      7'd66: rom = {-14'sd4076, 14'sd4477, -14'sd3675};
      7'd69: rom = {-14'sd3973, 14'sd4968, -14'sd2978};
      7'd72: rom = {-14'sd3784, 14'sd5351, -14'sd2217};
      7'd75: rom = {-14'sd3513, 14'sd5619, -14'sd1407};
      7'd78: rom = {-14'sd3166, 14'sd5764, -14'sd568};
      7'd81: rom = {-14'sd2751, 14'sd5786, 14'sd284};
      7'd84: rom = {-14'sd2276, 14'sd5682, 14'sd1130};
      7'd87: rom = {-14'sd1751, 14'sd5454, 14'sd1952};
      7'd90: rom = {-14'sd1189, 14'sd5109, 14'sd2731};
      7'd93: rom = {-14'sd601, 14'sd4653, 14'sd3451};
      default: rom = '0;
    endcase
  endfunction

  logic [POSITION_BITS-1:0] position;
  logic [1:0]               quarter;
  logic [PART_BITS-1:0]     part;
  logic [6:0]               exponent;

  logic [2:0]                   valid;
  logic signed [WIDTH-1:0]      a_re;
  logic signed [WIDTH-1:0]      a_im;
  logic signed [WIDTH:0]        a_sum;
  logic signed [COEF_WIDTH-1:0] a_cos;
  logic signed [COEF_WIDTH-1:0] a_minus;
  logic signed [COEF_WIDTH-1:0] a_plus;

  logic signed [6:0]            cos_high;
  logic signed [6:0]            minus_high;
  logic signed [6:0]            plus_high;
  logic [6:0]                   cos_low;
  logic [6:0]                   minus_low;
  logic [6:0]                   plus_low;
  logic signed [HALF_WIDTH-1:0] b_k1_high;
  logic signed [HALF_WIDTH-1:0] b_k1_low;
  logic signed [HALF_WIDTH-1:0] b_k2_high;
  logic signed [HALF_WIDTH-1:0] b_k2_low;
  logic signed [HALF_WIDTH-1:0] b_k3_high;
  logic signed [HALF_WIDTH-1:0] b_k3_low;
  logic signed [SUM_WIDTH-1:0]  c_re;
  logic signed [SUM_WIDTH-1:0]  c_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= POSITION_BITS'(INIT);
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  // Exponent in units of 2 pi / 128
  assign quarter  = position[POSITION_BITS-1 -: 2];
  assign part     = position[PART_BITS-1:0];
  assign exponent = ((quarter[1] ? 7'(part) : 7'd0) + (quarter[0] ? 7'(part) << 1 : 7'd0))
                    << (7 - POSITION_BITS);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  // Operands
  always_ff @(posedge clk) begin
    a_re <= in_re;
    a_im <= in_im;
    a_sum <= (WIDTH + 1)'(in_re) + (WIDTH + 1)'(in_im);
    {a_cos, a_minus, a_plus} <= rom(exponent);
  end

  // Half products on the signed high and unsigned low 7 bits
  assign {cos_high, cos_low}     = a_cos;
  assign {minus_high, minus_low} = a_minus;
  assign {plus_high, plus_low}   = a_plus;

  always_ff @(posedge clk) begin
    b_k1_high <= HALF_WIDTH'(a_sum) * HALF_WIDTH'(cos_high);
    b_k1_low <= HALF_WIDTH'(a_sum) * HALF_WIDTH'(cos_low);
    b_k2_high <= HALF_WIDTH'(a_re) * HALF_WIDTH'(minus_high);
    b_k2_low <= HALF_WIDTH'(a_re) * HALF_WIDTH'(minus_low);
    b_k3_high <= HALF_WIDTH'(a_im) * HALF_WIDTH'(plus_high);
    b_k3_low <= HALF_WIDTH'(a_im) * HALF_WIDTH'(plus_low);
  end

  // Sums and rounding
  assign c_re = (SUM_WIDTH'(b_k1_high) <<< 7) + SUM_WIDTH'(b_k1_low)
                - (SUM_WIDTH'(b_k3_high) <<< 7) - SUM_WIDTH'(b_k3_low) + SUM_WIDTH'(2048);
  assign c_im = (SUM_WIDTH'(b_k1_high) <<< 7) + SUM_WIDTH'(b_k1_low)
                + (SUM_WIDTH'(b_k2_high) <<< 7) + SUM_WIDTH'(b_k2_low) + SUM_WIDTH'(2048);

  always_ff @(posedge clk) begin
    out_re <= WIDTH'(c_re >>> 12);
    out_im <= WIDTH'(c_im >>> 12);
  end

  assign out_valid = valid[2];

endmodule

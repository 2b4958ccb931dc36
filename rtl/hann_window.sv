// Periodic Hann window on the top 12 bits a of a sample. The FFT takes
// y = (a w + 1024) >> 11 rounded to 12 bits, (y + 8) >> 4, which is exactly
// (a w + 17408) >> 15, with w[128 - m] = w[m] from a ROM of w[0] to w[64].
// The product is a carry-save sum of Booth digit multiples, reduced in one
// cycle and added in two more, low bits first, so that no carry runs further
// than 14 bits.
module hann_window (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [11:0] in_sample,
  output logic               out_valid,
  output logic signed [11:0] out_sample
);

  localparam int DIGITS     = 9;
  localparam int ROWS       = DIGITS + 1;
  localparam int SUM_WIDTH  = 27;
  localparam int SPLIT      = 14;
  localparam int HIGH_WIDTH = SUM_WIDTH - SPLIT;

  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } digit_t;

  function automatic logic [15:0] weight(input logic [6:0] index);
    case (index)
      7'd0: weight = 16'd0;
      7'd1: weight = 16'd20;
      7'd2: weight = 16'd79;
      7'd3: weight = 16'd177;
      7'd4: weight = 16'd315;
      7'd5: weight = 16'd491;
      7'd6: weight = 16'd705;
      7'd7: weight = 16'd958;
      7'd8: weight = 16'd1247;
      7'd9: weight = 16'd1573;
      7'd10: weight = 16'd1935;
      7'd11: weight = 16'd2331;
      7'd12: weight = 16'd2761;
      7'd13: weight = 16'd3224;
      7'd14: weight = 16'd3719;
      7'd15: weight = 16'd4244;
      7'd16: weight = 16'd4799;
      7'd17: weight = 16'd5381;
      7'd18: weight = 16'd5990;
      7'd19: weight = 16'd6624;
      7'd20: weight = 16'd7282;
      7'd21: weight = 16'd7961;
      7'd22: weight = 16'd8661;
      7'd23: weight = 16'd9379;
      7'd24: weight = 16'd10114;
      7'd25: weight = 16'd10864;
      7'd26: weight = 16'd11628;
      7'd27: weight = 16'd12403;
      7'd28: weight = 16'd13188;
      7'd29: weight = 16'd13980;
      7'd30: weight = 16'd14778;
      7'd31: weight = 16'd15580;
      7'd32: weight = 16'd16384;
      7'd33: weight = 16'd17188;
      7'd34: weight = 16'd17990;
      7'd35: weight = 16'd18788;
      7'd36: weight = 16'd19580;
      7'd37: weight = 16'd20365;
      7'd38: weight = 16'd21140;
      7'd39: weight = 16'd21904;
      7'd40: weight = 16'd22654;
      7'd41: weight = 16'd23389;
      7'd42: weight = 16'd24107;
      7'd43: weight = 16'd24807;
      7'd44: weight = 16'd25486;
      7'd45: weight = 16'd26144;
      7'd46: weight = 16'd26778;
      7'd47: weight = 16'd27387;
      7'd48: weight = 16'd27969;
      7'd49: weight = 16'd28524;
      7'd50: weight = 16'd29049;
      7'd51: weight = 16'd29544;
      7'd52: weight = 16'd30007;
      7'd53: weight = 16'd30437;
      7'd54: weight = 16'd30833;
      7'd55: weight = 16'd31195;
      7'd56: weight = 16'd31521;
      7'd57: weight = 16'd31810;
      7'd58: weight = 16'd32063;
      7'd59: weight = 16'd32277;
      7'd60: weight = 16'd32453;
      7'd61: weight = 16'd32591;
      7'd62: weight = 16'd32689;
      7'd63: weight = 16'd32748;
      7'd64: weight = 16'd32768;
      default: weight = '0;
    endcase
  endfunction

  // Radix-4 Booth digits, digit j from bits 2j+1, 2j and 2j-1
  function automatic digit_t [DIGITS-1:0] booth(input logic [15:0] value);
    logic [2*DIGITS:0] bits;
    bits = {2'b00, value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      booth[j].negative = bits[2*j+2];
      booth[j].two = (bits[2*j+2] ^ bits[2*j+1]) & !(bits[2*j+1] ^ bits[2*j]);
      booth[j].one = bits[2*j+1] ^ bits[2*j];
    end
  endfunction

  // Digit multiple, inverted when negative. The one that completes the
  // negation is added in a free column of the next row.
  function automatic logic [SUM_WIDTH-1:0] multiple(input logic signed [11:0] value,
                                                    input digit_t digit);
    logic [SUM_WIDTH-1:0] magnitude;
    magnitude = digit.two ? SUM_WIDTH'(value) << 1 : digit.one ? SUM_WIDTH'(value) : '0;
    multiple = magnitude ^ {SUM_WIDTH{digit.negative}};
  endfunction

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

  logic [6:0] position;
  logic [6:0] index;
  logic [3:0] valid;

  logic signed [11:0] a_sample;
  digit_t [DIGITS-1:0] a_digits;

  logic [ROWS-1:0][SUM_WIDTH-1:0] rows;
  logic [1:0][SUM_WIDTH-1:0]      b_rows;

  logic [SPLIT:0]             low;
  logic                       c_carry;
  logic [1:0][HIGH_WIDTH-1:0] c_high;
  logic [HIGH_WIDTH-1:0]      high;

  // The window keeps its own position and table index, so that the feeder's
  // counter, which already selects the sample and ends the segment, does not
  // also drive the table. The index rises to 64 and falls back to 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      index <= '0;
    end else if (in_valid) begin
      position <= position + 1'b1;
      index <= position[6] ? index - 1'b1 : index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    a_sample <= in_sample;
    a_digits <= booth(weight(index));
  end

  // Rows. Row j starts at column 2j, and the last row holds the rounding
  // constant and the negation one of the top digit.
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      rows[j] = multiple(a_sample, a_digits[j]) << (2 * j);
      if (j > 0) begin
        rows[j][2*j-2] = a_digits[j-1].negative;
      end
    end
    rows[DIGITS] = SUM_WIDTH'(17408);
    rows[DIGITS][2*DIGITS-2] = a_digits[DIGITS-1].negative;
  end

  always_ff @(posedge clk) begin
    b_rows <= reduce(rows);
  end

  // Bits 0 to 13 give only their carry
  assign low = (SPLIT + 1)'(b_rows[0][SPLIT-1:0]) + (SPLIT + 1)'(b_rows[1][SPLIT-1:0]);

  always_ff @(posedge clk) begin
    c_carry <= low[SPLIT];
    c_high <= {b_rows[1][SUM_WIDTH-1:SPLIT], b_rows[0][SUM_WIDTH-1:SPLIT]};
  end

  assign high = c_high[0] + c_high[1] + HIGH_WIDTH'(c_carry);

  always_ff @(posedge clk) begin
    out_sample <= 12'(high >> 1);
  end

  assign out_valid = valid[3];

endmodule

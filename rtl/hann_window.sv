// Periodic Hann window on the top 12 bits a of a sample. The FFT takes
// y = (a w + 1024) >> 11 rounded to 12 bits, (y + 8) >> 4, which is exactly
// (a w + 17408) >> 15. The ROM holds w[0] to w[64], and position m > 64
// reads w[128 - m].
// The product is formed on the weight's high 8 and low 9 bits in one cycle
// and summed in the next.
module hann_window (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [6:0]         in_position,
  input  logic signed [11:0] in_sample,
  output logic               out_valid,
  output logic signed [11:0] out_sample
);

  function automatic logic [16:0] weight(input logic [6:0] index);
    case (index)
      7'd0: weight = 17'd0;
      7'd1: weight = 17'd20;
      7'd2: weight = 17'd79;
      7'd3: weight = 17'd177;
      7'd4: weight = 17'd315;
      7'd5: weight = 17'd491;
      7'd6: weight = 17'd705;
      7'd7: weight = 17'd958;
      7'd8: weight = 17'd1247;
      7'd9: weight = 17'd1573;
      7'd10: weight = 17'd1935;
      7'd11: weight = 17'd2331;
      7'd12: weight = 17'd2761;
      7'd13: weight = 17'd3224;
      7'd14: weight = 17'd3719;
      7'd15: weight = 17'd4244;
      7'd16: weight = 17'd4799;
      7'd17: weight = 17'd5381;
      7'd18: weight = 17'd5990;
      7'd19: weight = 17'd6624;
      7'd20: weight = 17'd7282;
      7'd21: weight = 17'd7961;
      7'd22: weight = 17'd8661;
      7'd23: weight = 17'd9379;
      7'd24: weight = 17'd10114;
      7'd25: weight = 17'd10864;
      7'd26: weight = 17'd11628;
      7'd27: weight = 17'd12403;
      7'd28: weight = 17'd13188;
      7'd29: weight = 17'd13980;
      7'd30: weight = 17'd14778;
      7'd31: weight = 17'd15580;
      7'd32: weight = 17'd16384;
      7'd33: weight = 17'd17188;
      7'd34: weight = 17'd17990;
      7'd35: weight = 17'd18788;
      7'd36: weight = 17'd19580;
      7'd37: weight = 17'd20365;
      7'd38: weight = 17'd21140;
      7'd39: weight = 17'd21904;
      7'd40: weight = 17'd22654;
      7'd41: weight = 17'd23389;
      7'd42: weight = 17'd24107;
      7'd43: weight = 17'd24807;
      7'd44: weight = 17'd25486;
      7'd45: weight = 17'd26144;
      7'd46: weight = 17'd26778;
      7'd47: weight = 17'd27387;
      7'd48: weight = 17'd27969;
      7'd49: weight = 17'd28524;
      7'd50: weight = 17'd29049;
      7'd51: weight = 17'd29544;
      7'd52: weight = 17'd30007;
      7'd53: weight = 17'd30437;
      7'd54: weight = 17'd30833;
      7'd55: weight = 17'd31195;
      7'd56: weight = 17'd31521;
      7'd57: weight = 17'd31810;
      7'd58: weight = 17'd32063;
      7'd59: weight = 17'd32277;
      7'd60: weight = 17'd32453;
      7'd61: weight = 17'd32591;
      7'd62: weight = 17'd32689;
      7'd63: weight = 17'd32748;
      7'd64: weight = 17'd32768;
      default: weight = '0;
    endcase
  endfunction

  logic [6:0]         index;
  logic [2:0]         valid;
  logic signed [11:0] a_sample;
  logic [16:0]        a_weight;
  logic signed [20:0] b_high;
  logic signed [20:0] b_low;
  logic signed [29:0] product;

  assign index = in_position[6] ? 7'd0 - in_position : in_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    a_sample <= in_sample;
    a_weight <= weight(index);
  end

  always_ff @(posedge clk) begin
    b_high <= 21'(a_sample) * 21'(a_weight[16:9]);
    b_low <= 21'(a_sample) * 21'(a_weight[8:0]);
  end

  assign product = (30'(b_high) <<< 9) + 30'(b_low) + 30'sd17408;

  always_ff @(posedge clk) begin
    out_sample <= 12'(product >>> 15);
  end

  assign out_valid = valid[2];

endmodule

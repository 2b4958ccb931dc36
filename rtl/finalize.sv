// Finalize: turns the named group's eight fine-bin states into one detection
// record. One pair of pipelined multipliers first forms Re and Im of every
// bin and then their squares, the peak is tracked as the powers arrive, and a
// restoring divider gives the parabolic fraction. Every pass takes the same
// 48-cycle schedule, counted by tick.
module finalize #(
  parameter int GROUPS = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    ord_valid,
  output logic                    ord_ready,
  input  logic                    ord_empty,
  input  logic [1:0]              ord_group,
  input  logic                    ord_last,
  input  logic [11:0]             ord_pixel_id,
  input  logic                    ord_saturated,

  input  logic [GROUPS-1:0]       res_valid,
  output logic [GROUPS-1:0]       res_ready,
  output logic [2:0]              res_index,
  input  logic [GROUPS-1:0][11:0] res_pixel_id,
  input  logic [GROUPS-1:0][5:0]  res_bin,
  input  logic [GROUPS-1:0]       res_saturated,
  input  logic [GROUPS-1:0][31:0] res_s1,
  input  logic [GROUPS-1:0][31:0] res_s2,
  input  logic [GROUPS-1:0][17:0] res_cos,
  input  logic [GROUPS-1:0][17:0] res_sin,

  output logic                    rec_valid,
  input  logic                    rec_ready,
  output logic [63:0]             rec_data,
  output logic                    rec_last,

  output logic [31:0]             cnt_records,
  output logic                    idle
);

  localparam int WIDTH = 48;
  localparam int DIGITS = 12;
  localparam logic [5:0] LAST_TICK = 6'd47;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    COMPUTE,
    WRITE
  } state_t;

  function automatic logic [1:0][WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [1:0][WIDTH-1:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return rows;
  endfunction

  // Order entry
  state_t      state;
  logic [5:0]  tick;
  logic        entry_empty;
  logic [1:0]  entry_group;
  logic        entry_last;
  logic        group_valid;

  assign ord_ready = (state == IDLE);
  assign idle = (state == IDLE) & ~ord_valid;

  always_comb begin
    group_valid = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (entry_group == 2'(g)) begin
        group_valid = res_valid[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tick <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (ord_valid && ord_empty) begin
            state <= WRITE;
          end else if (ord_valid) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          tick <= '0;
          if (group_valid) begin
            state <= COMPUTE;
          end
        end
        COMPUTE: begin
          tick <= tick + 6'd1;
          if (tick == LAST_TICK) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (rec_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && ord_valid) begin
      entry_empty <= ord_empty;
      entry_group <= ord_group;
      entry_last <= ord_last;
    end
  end

  // Bin reads
  // Bin i is addressed in ticks 2i and 2i + 1, the group registers it, and
  // its values are taken in tick 2i + 1 as the operands of the products.
  logic [11:0] read_pixel_id;
  logic [5:0]  read_bin;
  logic        read_saturated;
  logic [31:0] read_s1;
  logic [31:0] read_s2;
  logic [17:0] read_cos;
  logic [17:0] read_sin;

  assign res_index = tick[3:1];

  always_comb begin
    read_pixel_id = res_pixel_id[0];
    read_bin = res_bin[0];
    read_saturated = res_saturated[0];
    read_s1 = res_s1[0];
    read_s2 = res_s2[0];
    read_cos = res_cos[0];
    read_sin = res_sin[0];
    for (int g = 1; g < GROUPS; g++) begin
      if (entry_group == 2'(g)) begin
        read_pixel_id = res_pixel_id[g];
        read_bin = res_bin[g];
        read_saturated = res_saturated[g];
        read_s1 = res_s1[g];
        read_s2 = res_s2[g];
        read_cos = res_cos[g];
        read_sin = res_sin[g];
      end
    end
  end

  logic [11:0] record_pixel_id;
  logic [5:0]  record_bin;
  logic        record_saturated;

  always_ff @(posedge clk) begin
    if (state == COMPUTE && tick == 6'd1) begin
      record_pixel_id <= read_pixel_id;
      record_bin <= read_bin;
      record_saturated <= read_saturated;
    end
  end

  // Multiplier operands
  // Products (Re, Im) are issued on even ticks 2 to 16 and squares on odd
  // ticks 7 to 21. Multiplier 0 takes -cos through a negated Booth recoding
  // and adds s1 * 2^16 + 0xFFFF, so its upper 32 bits are exactly
  // s1 - floor(cos * s2 / 2^16).
  logic              take_product;
  logic              take_square;
  logic [1:0][23:0]  mul_a;
  logic [1:0][31:0]  mul_b;
  logic [1:0]        mul_negate;
  logic [1:0][WIDTH-1:0] mul_addend;
  logic [1:0][WIDTH-1:0] result;
  logic [23:0]       result_re;
  logic [23:0]       result_im;

  assign take_product = (state == COMPUTE) & tick[0] & (tick <= 6'd15);
  assign take_square = (state == COMPUTE) & ~tick[0] & (tick >= 6'd6) & (tick <= 6'd20);
  assign result_re = result[0][41:18];
  assign result_im = result[1][41:18];

  always_ff @(posedge clk) begin
    if (take_product) begin
      mul_a[0] <= {{6{read_cos[17]}}, read_cos};
      mul_b[0] <= read_s2;
      mul_negate[0] <= 1'b1;
      mul_addend[0] <= {read_s1, 16'hFFFF};
      mul_a[1] <= {6'd0, read_sin};
      mul_b[1] <= read_s2;
    end else if (take_square) begin
      mul_a[0] <= result_re;
      mul_b[0] <= {{8{result_re[23]}}, result_re};
      mul_negate[0] <= 1'b0;
      mul_addend[0] <= '0;
      mul_a[1] <= result_im;
      mul_b[1] <= {{8{result_im[23]}}, result_im};
    end
  end

  assign mul_negate[1] = 1'b0;
  assign mul_addend[1] = '0;

  // Multiplier pair: Booth rows and three carry-save levels, then the
  // reduction to two rows, then a two-cycle carry-propagate add. For squares,
  // multiplier 0 also reduces the first-stage rows of multiplier 1, so it
  // delivers R^2 + I^2.
  logic [1:0][4:0][WIDTH-1:0] stage1;
  logic [1:0][1:0][WIDTH-1:0] stage2;

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    logic [33:0] wide_b;
    logic [24:0] bits;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] neg;
    logic [DIGITS-1:0][WIDTH-1:0] partial;
    logic [WIDTH-1:0] neg_row;

    assign wide_b = {{2{mul_b[m][31]}}, mul_b[m]};
    assign bits = {mul_a[m], 1'b0};

    // Each row is a 34-bit signed number with its sign bit inverted. The
    // constant this leaves for rows 0 to 7 sits in the upper half of the
    // negation row.
    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic sign;
      logic [33:0] magnitude;
      logic [33:0] row;
      assign one[i] = bits[2*i+1] ^ bits[2*i];
      assign two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i])
                    | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      assign sign = bits[2*i+2] & ~(bits[2*i+1] & bits[2*i]);
      assign neg[i] = mul_negate[m] ? (~sign & (one[i] | two[i])) : sign;
      assign magnitude = ({34{one[i]}} & wide_b) | ({34{two[i]}} & (wide_b << 1));
      assign row = magnitude ^ {34{neg[i]}};
      assign partial[i] = WIDTH'({~row[33], row[32:0]}) << (2 * i);
      assign neg_row[2*i] = neg[i];
      assign neg_row[2*i+1] = 1'b0;
    end

    assign neg_row[WIDTH-1:2*DIGITS] = 24'h555600;

    // Thirteen rows to four, plus the addend
    logic [1:0][WIDTH-1:0] level1_a;
    logic [1:0][WIDTH-1:0] level1_b;
    logic [1:0][WIDTH-1:0] level1_c;
    logic [1:0][WIDTH-1:0] level1_d;
    logic [1:0][WIDTH-1:0] level2_a;
    logic [1:0][WIDTH-1:0] level2_b;
    logic [1:0][WIDTH-1:0] level2_c;
    logic [1:0][WIDTH-1:0] level3_a;
    logic [1:0][WIDTH-1:0] level3_b;

    assign level1_a = compress(partial[0], partial[1], partial[2]);
    assign level1_b = compress(partial[3], partial[4], partial[5]);
    assign level1_c = compress(partial[6], partial[7], partial[8]);
    assign level1_d = compress(partial[9], partial[10], partial[11]);
    assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
    assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
    assign level2_c = compress(level1_d[0], level1_d[1], neg_row);
    assign level3_a = compress(level2_a[0], level2_a[1], level2_b[0]);
    assign level3_b = compress(level2_b[1], level2_c[0], level2_c[1]);

    always_ff @(posedge clk) begin
      stage1[m] <= {mul_addend[m], level3_b, level3_a};
    end
  end

  // Multiplier 1: four rows to two, as its addend is zero
  logic [1:0][WIDTH-1:0] level4_im;
  logic [1:0][WIDTH-1:0] level5_im;

  assign level4_im = compress(stage1[1][0], stage1[1][1], stage1[1][2]);
  assign level5_im = compress(level4_im[0], level4_im[1], stage1[1][3]);

  always_ff @(posedge clk) begin
    stage2[1] <= level5_im;
  end

  // Multiplier 0: nine rows to two. The rows of multiplier 1 join on even
  // ticks, which carry squares at this stage.
  logic [3:0][WIDTH-1:0] joined;
  logic [1:0][WIDTH-1:0] level4_a;
  logic [1:0][WIDTH-1:0] level4_b;
  logic [1:0][WIDTH-1:0] level4_c;
  logic [1:0][WIDTH-1:0] level5_a;
  logic [1:0][WIDTH-1:0] level5_b;
  logic [1:0][WIDTH-1:0] level6;
  logic [1:0][WIDTH-1:0] level7;

  assign joined = tick[0] ? '0 : stage1[1][3:0];
  assign level4_a = compress(stage1[0][0], stage1[0][1], stage1[0][2]);
  assign level4_b = compress(stage1[0][3], stage1[0][4], joined[0]);
  assign level4_c = compress(joined[1], joined[2], joined[3]);
  assign level5_a = compress(level4_a[0], level4_a[1], level4_b[0]);
  assign level5_b = compress(level4_b[1], level4_c[0], level4_c[1]);
  assign level6 = compress(level5_a[0], level5_a[1], level5_b[0]);
  assign level7 = compress(level6[0], level6[1], level5_b[1]);

  always_ff @(posedge clk) begin
    stage2[0] <= level7;
  end

  // Carry-propagate add in two halves
  for (genvar m = 0; m < 2; m++) begin : g_adder
    logic [24:0] low_sum;
    logic [23:0] low;
    logic        carry;
    logic [1:0][23:0] high_rows;

    assign low_sum = {1'b0, stage2[m][0][23:0]} + {1'b0, stage2[m][1][23:0]};

    always_ff @(posedge clk) begin
      low <= low_sum[23:0];
      carry <= low_sum[24];
      high_rows <= {stage2[m][1][47:24], stage2[m][0][47:24]};
    end

    always_ff @(posedge clk) begin
      result[m] <= {high_rows[0] + high_rows[1] + {23'd0, carry}, low};
    end
  end

  // Peak search
  // Powers arrive on odd ticks 11 to 25. The compare is split in halves and
  // applied one tick later. An equal power moves the peak up.
  logic [WIDTH-1:0] power;
  logic [2:0]       power_index;
  logic             upper_greater;
  logic             upper_equal;
  logic             lower_not_less;
  logic [WIDTH-1:0] peak;
  logic [WIDTH-1:0] below;
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] previous;
  logic [2:0]       peak_index;
  logic             want_above;
  logic             take_power;
  logic             update_peak;
  logic             new_peak;

  assign take_power = (state == COMPUTE) & tick[0] & (tick >= 6'd11) & (tick <= 6'd25);
  assign update_peak = (state == COMPUTE) & ~tick[0] & (tick >= 6'd12) & (tick <= 6'd26);
  assign new_peak = (power_index == 3'd0) | upper_greater | (upper_equal & lower_not_less);

  always_ff @(posedge clk) begin
    if (take_power) begin
      power <= result[0];
      power_index <= 3'(tick[4:1] - 4'd5);
      upper_greater <= result[0][47:24] > peak[47:24];
      upper_equal <= result[0][47:24] == peak[47:24];
      lower_not_less <= result[0][23:0] >= peak[23:0];
    end
  end

  // Fraction terms, in halves: U = P0 - P[-1], V = P0 - P[+1], D = U + V.
  // The fraction floor(128 (P[+1] - P[-1]) / D) equals floor(256 U / D) - 128,
  // and 0 <= U < D, so the divider works on non-negative numbers only.
  logic        borrow_below;
  logic        borrow_above;
  logic [48:0] divisor;
  logic        carry_divisor;
  logic [48:0] twice;
  logic [25:0] difference_low;
  logic [24:0] high_plain;
  logic [24:0] high_borrow;
  logic [7:0]  quotient;
  logic [24:0] difference_high;
  logic [24:0] below_low;
  logic [24:0] above_low;
  logic [24:0] divisor_low;

  assign below_low = {1'b0, peak[23:0]} - {1'b0, below[23:0]};
  assign above_low = {1'b0, peak[23:0]} - {1'b0, above[23:0]};
  assign divisor_low = {1'b0, below[23:0]} + {1'b0, above[23:0]};
  assign difference_high = difference_low[25] ? high_borrow : high_plain;

  always_ff @(posedge clk) begin
    if (update_peak) begin
      previous <= power;
      if (new_peak) begin
        peak <= power;
        below <= previous;
        peak_index <= power_index;
        want_above <= power_index != 3'd7;
      end else if (want_above) begin
        above <= power;
        want_above <= 1'b0;
      end
    end

    if (state == COMPUTE) begin
      case (tick)
        6'd27: begin
          below[23:0] <= below_low[23:0];
          borrow_below <= below_low[24];
          above[23:0] <= above_low[23:0];
          borrow_above <= above_low[24];
        end
        6'd28: begin
          below[47:24] <= peak[47:24] - below[47:24] - {23'd0, borrow_below};
          above[47:24] <= peak[47:24] - above[47:24] - {23'd0, borrow_above};
        end
        6'd29: begin
          divisor[23:0] <= divisor_low[23:0];
          carry_divisor <= divisor_low[24];
        end
        6'd30: begin
          divisor[48:24] <= {1'b0, below[47:24]} + {1'b0, above[47:24]}
                          + {24'd0, carry_divisor};
          twice <= {below, 1'b0};
        end
        default: begin
        end
      endcase

      // Division: one quotient bit per two ticks, from tick 31 to 46. The
      // upper half is subtracted for both borrows, and the low half's borrow
      // picks one in the second tick.
      if (tick >= 6'd31 && tick <= 6'd46) begin
        if (tick[0]) begin
          difference_low <= {1'b0, twice[24:0]} - {1'b0, divisor[24:0]};
          high_plain <= {1'b0, twice[48:25]} - {1'b0, divisor[48:25]};
          high_borrow <= {1'b0, twice[48:25]} - {1'b0, divisor[48:25]} - 25'd1;
        end else begin
          quotient <= {quotient[6:0], ~difference_high[24]};
          if (!difference_high[24]) begin
            twice <= {difference_high[23:0], difference_low[24:0]} << 1;
          end else begin
            twice <= {twice[47:0], 1'b0};
          end
        end
      end
    end
  end

  // Peak power as exponent and mantissa
  logic [5:0]  exponent;
  logic [15:0] mantissa;
  logic [2:0]  lead_byte;
  logic [7:0][2:0] lead_bit;

  always_comb begin
    lead_byte = '0;
    for (int b = 0; b < WIDTH / 8; b++) begin
      lead_bit[b] = '0;
      for (int i = 0; i < 8; i++) begin
        if (peak[8*b+i]) begin
          lead_bit[b] = 3'(i);
        end
      end
      if (|peak[8*b +: 8]) begin
        lead_byte = 3'(b);
      end
    end
    for (int b = WIDTH / 8; b < 8; b++) begin
      lead_bit[b] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPUTE && tick == 6'd27) begin
      exponent <= {lead_byte, lead_bit[lead_byte]};
    end
    if (state == COMPUTE && tick == 6'd28) begin
      mantissa <= 16'((peak << (6'd47 - exponent)) >> 31);
    end
  end

  // Record
  logic       edge_peak;
  logic [7:0] fraction;
  logic [8:0] fine_bin;

  assign edge_peak = (peak_index == 3'd0) | (peak_index == 3'd7);
  assign fraction = edge_peak ? 8'd0 : {~quotient[7], quotient[6:0]};
  assign fine_bin = {record_bin, 3'b000} - 9'd4 + {6'd0, peak_index};

  always_ff @(posedge clk) begin
    if (state == IDLE && ord_valid) begin
      rec_data <= {ord_pixel_id, 45'd0, 4'd0, ord_saturated, 2'b01};
      rec_last <= 1'b1;
    end else if (state == COMPUTE && tick == LAST_TICK) begin
      rec_data <= {record_pixel_id, record_bin, fine_bin, fraction, exponent, mantissa,
                   4'd0, record_saturated, edge_peak, 1'b0};
      rec_last <= entry_last;
    end
  end

  assign rec_valid = (state == WRITE);

  // Release of the group and record count
  always_ff @(posedge clk) begin
    if (rst) begin
      res_ready <= '0;
      cnt_records <= '0;
    end else begin
      res_ready <= '0;
      if (rec_valid && rec_ready) begin
        cnt_records <= cnt_records + 32'd1;
        for (int g = 0; g < GROUPS; g++) begin
          if (!entry_empty && entry_group == 2'(g)) begin
            res_ready[g] <= 1'b1;
          end
        end
      end
    end
  end

endmodule

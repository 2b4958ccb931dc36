// Finalize: turns a group's eight fine-bin states into one detection record.
// One pair of pipelined multipliers forms Re and Im of every bin and then their
// squares, the peak is tracked as the powers arrive, and a restoring divider
// gives the parabolic fraction. The multipliers are busy for 16 cycles of an
// entry, so the next entry's front starts then, while the fraction terms and
// the divider finish the previous record.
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
  localparam logic [4:0] FRONT_REST = 5'd21;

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

  // Control
  logic              entry_valid;
  logic [1:0]        entry_group;
  logic              entry_last;
  logic              take_entry;
  logic              take_empty;
  logic              pipe_busy;
  logic [2:0]        in_flight;

  logic [4:0]        tick;
  logic [4:0]        tick_next;
  logic              front_free;
  logic              empty_waits;
  logic              group_ready;
  logic              start;
  logic              commit;
  logic [GROUPS-1:0] owned;
  logic [1:0]        read_group;
  logic [1:0]        peak_group;
  logic              peak_last;

  logic              take_product;
  logic              take_square;
  logic              take_power;
  logic              update_peak;
  logic [4:0]        square_due;
  logic [4:0]        power_due;
  logic [2:0]        power_index;

  logic              fraction_start;
  logic              fraction_second;
  logic              fraction_third;

  logic              divide_run;
  logic [3:0]        divide_tick;
  logic              divide_last;
  logic              divide_wait;
  logic              divide_done;
  logic              divide_ready;
  logic              divide_free;
  logic              divide_start;
  logic              out_free;
  logic              pack;
  logic [1:0]        rec_group;

  // Order entry
  // A pass entry stays in the entry register until its first peak update.
  // An empty entry is taken only when nothing is in flight, and its record is
  // written at once.
  assign take_entry = ord_valid & ~ord_empty & ~entry_valid;
  assign take_empty = ord_valid & ord_empty & ~pipe_busy & ~rec_valid;
  assign ord_ready = ord_empty ? (~pipe_busy & ~rec_valid) : ~entry_valid;

  // Entries from their acceptance to their record
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(take_entry) - 3'(pack);
    end
  end

  assign pipe_busy = in_flight != 3'd0;
  assign idle = ~pipe_busy & ~rec_valid & ~ord_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (take_entry) begin
      entry_valid <= 1'b1;
    end else if (commit) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry) begin
      entry_group <= ord_group;
      entry_last <= ord_last;
    end
  end

  // Front start
  // The cycle of a start is tick 1, and the tick then counts from 2 and rests
  // at 21. Bin p is addressed in ticks 2p and 2p + 1 and taken in tick 2p + 1,
  // and the index rests at 0, so the start cycle already sees bin 0. Starts
  // fall on ticks 17, 19 and 21 only, which keeps the next products on the
  // odd ticks while the previous squares take the even ones.
  always_comb begin
    group_ready = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (entry_group == 2'(g)) begin
        group_ready = res_valid[g] & ~owned[g];
      end
    end
  end

  assign front_free = (tick == 5'd17) | (tick == 5'd19) | (tick == FRONT_REST);

  // An empty record that waits for the FIFO holds the next start, so that
  // every record in flight owns a group. Bit 0 of a record is its EMPTY flag.
  assign empty_waits = rec_valid & rec_data[0] & ~rec_ready;
  assign start = entry_valid & group_ready & front_free & ~empty_waits;

  always_comb begin
    if (start) begin
      tick_next = 5'd2;
    end else if (tick == FRONT_REST) begin
      tick_next = FRONT_REST;
    end else begin
      tick_next = tick + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= FRONT_REST;
      res_index <= '0;
    end else begin
      tick <= tick_next;
      res_index <= tick_next[4] ? 3'd0 : tick_next[3:1];
    end
  end

  // The read select follows the entry only between reads
  always_ff @(posedge clk) begin
    if (tick >= 5'd15 && !start) begin
      read_group <= take_entry ? ord_group : entry_group;
    end
  end

  // Commit
  // The entry moves on with its first peak update in tick 12, so that the
  // next entry can be taken, and its group counts as owned until the record
  // has been taken.
  assign commit = update_peak & (power_index == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      owned <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (commit && entry_group == 2'(g)) begin
          owned[g] <= 1'b1;
        end else if (res_ready[g]) begin
          owned[g] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      peak_group <= entry_group;
      peak_last <= entry_last;
    end
  end

  // Bin reads
  logic [31:0] read_s1;
  logic [31:0] read_s2;
  logic [17:0] read_cos;
  logic [17:0] read_sin;

  always_comb begin
    read_s1 = res_s1[0];
    read_s2 = res_s2[0];
    read_cos = res_cos[0];
    read_sin = res_sin[0];
    for (int g = 1; g < GROUPS; g++) begin
      if (read_group == 2'(g)) begin
        read_s1 = res_s1[g];
        read_s2 = res_s2[g];
        read_cos = res_cos[g];
        read_sin = res_sin[g];
      end
    end
  end

  // Multiplier operands
  // Products (Re, Im) are taken on ticks 1, 3, ... 15, and the square of a bin
  // five cycles after its product, when Re and Im leave the pipeline.
  // Multiplier 0 takes -cos through a negated Booth recoding and adds
  // s1 * 2^16 + 0xFFFF, so its upper 32 bits are exactly
  // s1 - floor(cos * s2 / 2^16).
  logic [1:0][23:0]  mul_a;
  logic [1:0][31:0]  mul_b;
  logic [1:0]        mul_negate;
  logic [1:0][WIDTH-1:0] mul_addend;
  logic              mul_square;
  logic              stage1_square;
  logic [1:0][WIDTH-1:0] result;
  logic [23:0]       result_re;
  logic [23:0]       result_im;

  assign take_product = start | (~tick[4] & tick[0]);
  assign take_square = square_due[4];
  assign take_power = power_due[4];
  assign result_re = result[0][41:18];
  assign result_im = result[1][41:18];

  always_ff @(posedge clk) begin
    if (rst) begin
      square_due <= '0;
      power_due <= '0;
    end else begin
      square_due <= {square_due[3:0], take_product};
      power_due <= {power_due[3:0], take_square};
    end
  end

  always_ff @(posedge clk) begin
    if (take_product) begin
      mul_a[0] <= {{6{read_cos[17]}}, read_cos};
      mul_b[0] <= read_s2;
      mul_negate[0] <= 1'b1;
      mul_addend[0] <= {read_s1, 16'hFFFF};
      mul_a[1] <= {6'd0, read_sin};
      mul_b[1] <= read_s2;
      mul_square <= 1'b0;
    end else if (take_square) begin
      mul_a[0] <= result_re;
      mul_b[0] <= {{8{result_re[23]}}, result_re};
      mul_negate[0] <= 1'b0;
      mul_addend[0] <= '0;
      mul_a[1] <= result_im;
      mul_b[1] <= {{8{result_im[23]}}, result_im};
      mul_square <= 1'b1;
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

  always_ff @(posedge clk) begin
    stage1_square <= mul_square;
  end

  // Multiplier 1: four rows to two, as its addend is zero
  logic [1:0][WIDTH-1:0] level4_im;
  logic [1:0][WIDTH-1:0] level5_im;

  assign level4_im = compress(stage1[1][0], stage1[1][1], stage1[1][2]);
  assign level5_im = compress(level4_im[0], level4_im[1], stage1[1][3]);

  always_ff @(posedge clk) begin
    stage2[1] <= level5_im;
  end

  // Multiplier 0: nine rows to two. The rows of multiplier 1 join when the
  // stage holds a square.
  logic [3:0][WIDTH-1:0] joined;
  logic [1:0][WIDTH-1:0] level4_a;
  logic [1:0][WIDTH-1:0] level4_b;
  logic [1:0][WIDTH-1:0] level4_c;
  logic [1:0][WIDTH-1:0] level5_a;
  logic [1:0][WIDTH-1:0] level5_b;
  logic [1:0][WIDTH-1:0] level6;
  logic [1:0][WIDTH-1:0] level7;

  assign joined = stage1_square ? stage1[1][3:0] : '0;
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
  // Powers arrive every other cycle from tick 11. The compare is split in
  // halves and applied one cycle later. An equal power moves the peak up.
  logic [WIDTH-1:0] power;
  logic             upper_greater;
  logic             upper_equal;
  logic             lower_not_less;
  logic [WIDTH-1:0] peak;
  logic [WIDTH-1:0] below;
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] previous;
  logic [2:0]       peak_index;
  logic             want_above;
  logic             new_peak;

  assign new_peak = (power_index == 3'd0) | upper_greater | (upper_equal & lower_not_less);

  // The index counts the powers modulo 8, so it is 7 ahead of an entry's first
  always_ff @(posedge clk) begin
    if (rst) begin
      power_index <= 3'd7;
      update_peak <= 1'b0;
    end else begin
      update_peak <= take_power;
      if (take_power) begin
        power_index <= power_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_power) begin
      power <= result[0];
      upper_greater <= result[0][47:24] > peak[47:24];
      upper_equal <= result[0][47:24] == peak[47:24];
      lower_not_less <= result[0][23:0] >= peak[23:0];
    end
  end

  // Fraction terms, in halves: U = P0 - P[-1], V = P0 - P[+1], D = U + V and
  // W = P[+1] - P[-1]. The fraction floor(128 W / D) equals
  // floor(256 U / D) - 128 with 0 <= U < D, so the divider works on
  // non-negative numbers only. The first quotient bit is W >= 0, which leaves
  // the remainder W or 2U, and the divider makes the other seven.
  logic        borrow_below;
  logic        borrow_above;
  logic [47:0] slope;
  logic        borrow_slope;
  logic        rising;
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
  logic [24:0] slope_low;
  logic [24:0] slope_high;
  logic [24:0] divisor_low;

  // The terms read the peak in their first two cycles, before the next
  // entry's first update, and write the divisor once the divider is past its
  // last use of it. With at most three groups, at most three records are in
  // flight, and that always holds.
  always_ff @(posedge clk) begin
    if (rst) begin
      fraction_start <= 1'b0;
      fraction_second <= 1'b0;
      fraction_third <= 1'b0;
    end else begin
      fraction_start <= update_peak & (power_index == 3'd7);
      fraction_second <= fraction_start;
      fraction_third <= fraction_second;
    end
  end

  a_fraction_on_time : assert property (@(posedge clk) disable iff (rst)
    !fraction_start || (!divide_wait && (!divide_run || divide_tick >= 4'd11)));

  assign below_low = {1'b0, peak[23:0]} - {1'b0, below[23:0]};
  assign above_low = {1'b0, peak[23:0]} - {1'b0, above[23:0]};
  assign slope_low = {1'b0, above[23:0]} - {1'b0, below[23:0]};
  assign slope_high = {1'b0, above[47:24]} - {1'b0, below[47:24]} - {24'd0, borrow_slope};
  assign divisor_low = {1'b0, below[23:0]} + {1'b0, above[23:0]};
  assign difference_high = difference_low[25] ? high_borrow : high_plain;

  // Division control
  // One quotient bit per two cycles over 14 cycles. The record is packed in
  // the last one if the output register is free, else the divider holds it.
  assign out_free = ~rec_valid | rec_ready;
  assign divide_last = divide_run & (divide_tick == 4'd13);
  assign pack = (divide_last | divide_done) & out_free;
  assign divide_ready = fraction_third | divide_wait;
  assign divide_free = (~divide_run | (divide_last & out_free)) & (~divide_done | out_free);
  assign divide_start = divide_ready & divide_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_run <= 1'b0;
      divide_wait <= 1'b0;
      divide_done <= 1'b0;
    end else begin
      divide_wait <= divide_ready & ~divide_free;
      divide_done <= (divide_last | divide_done) & ~out_free;
      if (divide_start) begin
        divide_run <= 1'b1;
      end else if (divide_last) begin
        divide_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divide_tick <= '0;
    end else if (divide_run) begin
      divide_tick <= divide_tick + 4'd1;
    end
  end

  // Peak, fraction and division datapath
  always_ff @(posedge clk) begin
    if (update_peak) begin
      previous <= power;
      if (new_peak) begin
        peak <= power;
        peak_index <= power_index;
        want_above <= power_index != 3'd7;
        // Bin 0 leaves below alone. An edge peak has no use for it, and the
        // previous entry's fraction terms may be writing it in this cycle.
        if (power_index != 3'd0) begin
          below <= previous;
        end
      end else if (want_above) begin
        above <= power;
        want_above <= 1'b0;
      end
    end

    if (fraction_start) begin
      below[23:0] <= below_low[23:0];
      borrow_below <= below_low[24];
      above[23:0] <= above_low[23:0];
      borrow_above <= above_low[24];
      slope[23:0] <= slope_low[23:0];
      borrow_slope <= slope_low[24];
    end
    if (fraction_second) begin
      below[47:24] <= peak[47:24] - below[47:24] - {23'd0, borrow_below};
      above[47:24] <= peak[47:24] - above[47:24] - {23'd0, borrow_above};
      slope[47:24] <= slope_high[23:0];
      rising <= ~slope_high[24];
      divisor[23:0] <= divisor_low[23:0];
      carry_divisor <= divisor_low[24];
    end

    // The upper half is subtracted for both borrows, and the low half's
    // borrow picks one in the second cycle.
    if (divide_run) begin
      if (!divide_tick[0]) begin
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
    if (divide_start) begin
      quotient <= {7'd0, rising};
    end

    // The divider's last remainder is never used, so this load wins over it
    if (fraction_third) begin
      divisor[48:24] <= {1'b0, below[47:24]} + {1'b0, above[47:24]}
                      + {24'd0, carry_divisor};
      twice <= rising ? {slope, 1'b0} : {below[46:0], 2'b00};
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

  logic [2:0] fraction_index;
  logic [1:0] fraction_group;
  logic       fraction_last;

  always_ff @(posedge clk) begin
    if (fraction_start) begin
      exponent <= {lead_byte, lead_bit[lead_byte]};
    end
    if (fraction_second) begin
      mantissa <= 16'((peak << (6'd47 - exponent)) >> 31);
      fraction_index <= peak_index;
      fraction_group <= peak_group;
      fraction_last <= peak_last;
    end
  end

  // Record
  // The fields move on as the divider starts, since the next entry's fraction
  // terms can start before this record is packed. The group holds its pixel
  // ID, bin and saturation flag until the record has been taken.
  logic [5:0]  record_exponent;
  logic [15:0] record_mantissa;
  logic [2:0]  record_index;
  logic [1:0]  record_group;
  logic        record_last;
  logic [11:0] record_pixel_id;
  logic [5:0]  record_bin;
  logic        record_saturated;
  logic [7:0]  quotient_out;
  logic        edge_peak;
  logic [7:0]  fraction;
  logic [8:0]  fine_bin;

  always_ff @(posedge clk) begin
    if (divide_start) begin
      record_exponent <= exponent;
      record_mantissa <= mantissa;
      record_index <= fraction_index;
      record_group <= fraction_group;
      record_last <= fraction_last;
    end
  end

  always_comb begin
    record_pixel_id = res_pixel_id[0];
    record_bin = res_bin[0];
    record_saturated = res_saturated[0];
    for (int g = 1; g < GROUPS; g++) begin
      if (record_group == 2'(g)) begin
        record_pixel_id = res_pixel_id[g];
        record_bin = res_bin[g];
        record_saturated = res_saturated[g];
      end
    end
  end

  assign quotient_out = divide_done ? quotient : {quotient[6:0], ~difference_high[24]};
  assign edge_peak = (record_index == 3'd0) | (record_index == 3'd7);
  assign fraction = edge_peak ? 8'd0 : {~quotient_out[7], quotient_out[6:0]};
  assign fine_bin = {record_bin, 3'b000} - 9'd4 + {6'd0, record_index};

  always_ff @(posedge clk) begin
    if (take_empty) begin
      rec_data <= {ord_pixel_id, 45'd0, 4'd0, ord_saturated, 2'b01};
      rec_last <= 1'b1;
    end else if (pack) begin
      rec_data <= {record_pixel_id, record_bin, fine_bin, fraction, record_exponent, record_mantissa,
                   4'd0, record_saturated, edge_peak, 1'b0};
      rec_last <= record_last;
      rec_group <= record_group;
    end
  end

  // Output register, release of the group and record count
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      res_ready <= '0;
      cnt_records <= '0;
    end else begin
      if (take_empty || pack) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
      res_ready <= '0;
      if (rec_valid && rec_ready) begin
        cnt_records <= cnt_records + 32'd1;
        for (int g = 0; g < GROUPS; g++) begin
          if (!rec_data[0] && rec_group == 2'(g)) begin
            res_ready[g] <= 1'b1;
          end
        end
      end
    end
  end

endmodule

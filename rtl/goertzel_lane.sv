// One Goertzel lane: two interleaved fine bins through one two-stage loop.
// Stage 1 forms the radix-4 Booth partial products of c * s[n-1] and reduces
// them to two carry-save rows. Stage 2 adds t[n] = x[n] - s[n-2], which is
// prepared off the loop, in one more carry-save level and resolves the sum in
// a parallel-prefix adder, so s[n] is written back every other cycle.
module goertzel_lane (
  input  logic        clk,

  input  logic        load,
  input  logic [16:0] cos_even,
  input  logic [16:0] cos_odd,

  input  logic        next_odd,
  input  logic        next_zero,
  input  logic [15:0] sample,
  input  logic        take,
  input  logic        early,
  input  logic        keep,

  output logic [31:0] state,
  output logic [31:0] state_back
);

  localparam int DIGITS = 9;
  localparam int WIDTH = 48;

  typedef struct packed {
    logic [DIGITS-1:0] neg;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] one;
  } booth_t;

  // Radix-4 Booth digits of c = 2 * cos
  function automatic booth_t recode(input logic [16:0] cos);
    logic [18:0] bits;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] neg;
    bits = {cos, 2'b00};
    for (int i = 0; i < DIGITS; i++) begin
      one[i] = bits[2*i+1] ^ bits[2*i];
      two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i])
             | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      neg[i] = bits[2*i+2] & ~(bits[2*i+1] & bits[2*i]);
    end
    return {neg, two, one};
  endfunction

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

  // Coefficients, recoded at pass start
  booth_t digits_even;
  booth_t digits_odd;
  booth_t digits;

  always_ff @(posedge clk) begin
    if (load) begin
      digits_even <= recode(cos_even);
      digits_odd <= recode(cos_odd);
    end
  end

  // The first sample of a pass and the idle loop use zero digits, which
  // clears c * s[n-1] without touching the state register.
  always_ff @(posedge clk) begin
    if (next_zero) begin
      digits <= '0;
    end else if (next_odd) begin
      digits <= digits_odd;
    end else begin
      digits <= digits_even;
    end
  end

  // Stage 1: partial products
  // Each row is a 34-bit signed number. Its sign bit is inverted instead of
  // extended, and the constant this leaves behind is taken out through t.
  // The +1 of a negative digit i goes into the free bit 2i of row i+1.
  logic [33:0] state_wide;
  logic [DIGITS-1:0][WIDTH-1:0] partial;

  assign state_wide = {{2{state[31]}}, state};

  for (genvar i = 0; i < DIGITS; i++) begin : g_partial
    logic [33:0] magnitude;
    logic [33:0] row;
    logic [WIDTH-1:0] shifted;
    assign magnitude = ({34{digits.one[i]}} & state_wide)
                     | ({34{digits.two[i]}} & (state_wide << 1));
    assign row = magnitude ^ {34{digits.neg[i]}};
    assign shifted = WIDTH'({~row[33], row[32:0]}) << (2 * i);
    if (i == 0) begin : g_first
      assign partial[i] = shifted;
    end else begin : g_next
      assign partial[i] = shifted | (WIDTH'(digits.neg[i-1]) << (2 * i - 2));
    end
  end

  // Stage 1: nine rows to two
  logic [1:0][WIDTH-1:0] level1_a;
  logic [1:0][WIDTH-1:0] level1_b;
  logic [1:0][WIDTH-1:0] level1_c;
  logic [1:0][WIDTH-1:0] level2_a;
  logic [1:0][WIDTH-1:0] level2_b;
  logic [1:0][WIDTH-1:0] level3;
  logic [1:0][WIDTH-1:0] level4;
  logic [1:0][WIDTH-1:0] rows;

  assign level1_a = compress(partial[0], partial[1], partial[2]);
  assign level1_b = compress(partial[3], partial[4], partial[5]);
  assign level1_c = compress(partial[6], partial[7], partial[8]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);
  assign level4 = compress(level3[0], level3[1], level2_b[1]);

  always_ff @(posedge clk) begin
    rows <= level4;
  end

  // Off the loop: t[n] at bits 16 to 47
  // The top digit's +1 (weight 2^16) joins the carry-in of this adder, and t
  // also carries minus the inverted sign bits of rows 0 to 7 (weights 2^33 to
  // 2^47).
  localparam logic [31:0] SIGN_OFFSET = 32'h5556_0000;

  logic [31:0] state_last;
  logic [31:0] addend_sample;
  logic [31:0] addend_back;
  logic [31:0] addend_carry;
  logic [31:0] term;

  always_ff @(posedge clk) begin
    state_last <= state;
    state_back <= state_last;
  end

  always_comb begin
    addend_sample = '0;
    addend_back = '0;
    addend_carry = '0;
    if (take) begin
      addend_sample = {{16{sample[15]}}, sample};
      addend_back = early ? '1 : ~state_back;
      addend_carry = {30'd0, digits.neg[8], ~digits.neg[8]};
    end else if (keep) begin
      addend_back = state_back;
    end
  end

  always_ff @(posedge clk) begin
    term <= addend_sample + addend_back + addend_carry + SIGN_OFFSET;
  end

  // Stage 2: t joins the upper 32 columns in one carry-save level. The carry
  // row is empty at bit 16, and bits 0 to 15 keep the two rows as they are.
  logic [47:16] joined_sum;
  logic [47:17] joined_carry;
  logic [47:16] half_sum;
  logic [46:17] bit_generate;
  logic [46:17] bit_propagate;
  logic [15:0]  low_generate;
  logic [15:1]  low_propagate;

  assign joined_sum = rows[0][47:16] ^ rows[1][47:16] ^ term;
  assign joined_carry = (rows[0][46:16] & rows[1][46:16])
                      | (rows[0][46:16] & term[30:0])
                      | (rows[1][46:16] & term[30:0]);

  assign half_sum = {joined_sum[47:17] ^ joined_carry, joined_sum[16]};
  assign bit_generate = joined_sum[46:17] & joined_carry[46:17];
  assign bit_propagate = joined_sum[46:17] | joined_carry[46:17];
  assign low_generate = rows[0][15:0] & rows[1][15:0];
  assign low_propagate = rows[0][15:1] | rows[1][15:1];

  // Stage 2: prefix adder
  // The nodes are kit cells, because ABC folds a tree written as logic back
  // into a ripple. Only the carry out of bits 0 to 15 is needed, and a binary
  // tree forms it while the upper columns go through the carry-save level.
  // Blocks that hold bit 0 need no propagate term.
  for (genvar l = 0; l <= 4; l++) begin : g_low
    localparam int BLOCKS = 16 >> l;
    logic [BLOCKS-1:0] block_generate;
    if (l == 0) begin : g_bit
      assign block_generate = low_generate;
    end else begin : g_merge
      for (genvar k = 0; k < BLOCKS; k++) begin : g_block
        AO21x1_ASAP7_75t_R u_generate (
          .A1(g_low_propagate[l-1].block_propagate[2*k+1]),
          .A2(g_low[l-1].block_generate[2*k]),
          .B (g_low[l-1].block_generate[2*k+1]),
          .Y (block_generate[k])
        );
      end
    end
  end

  for (genvar l = 0; l <= 3; l++) begin : g_low_propagate
    localparam int BLOCKS = 16 >> l;
    logic [BLOCKS-1:1] block_propagate;
    if (l == 0) begin : g_bit
      assign block_propagate = low_propagate;
    end else begin : g_merge
      for (genvar k = 1; k < BLOCKS; k++) begin : g_block
        AND2x2_ASAP7_75t_R u_propagate (
          .A(g_low_propagate[l-1].block_propagate[2*k+1]),
          .B(g_low_propagate[l-1].block_propagate[2*k]),
          .Y(block_propagate[k])
        );
      end
    end
  end

  // The low carry enters at bit 16, whose carry row is empty, so the
  // generate term of bits 0 to 16 is joined_sum[16] and the carry. It is
  // formed from the last level of the low tree in one AO32.
  logic low_carry;
  logic entry_generate;

  assign low_carry = g_low[4].block_generate[0];

  AO32x2_ASAP7_75t_R u_entry (
    .A1(joined_sum[16]),
    .A2(g_low_propagate[3].block_propagate[1]),
    .A3(g_low[3].block_generate[0]),
    .B1(joined_sum[16]),
    .B2(g_low[3].block_generate[1]),
    .Y (entry_generate)
  );

  // Kogge-Stone over bits 16 to 46. Level l spans 2^(l-1) bits, and its
  // propagate terms are kept only where level l+1 reads them.
  for (genvar l = 0; l <= 5; l++) begin : g_upper
    logic [46:16] span_generate;
    if (l == 0) begin : g_bit
      assign span_generate = {bit_generate, entry_generate};
    end else begin : g_merge
      localparam int SPAN = 1 << (l - 1);
      for (genvar j = 16; j <= 46; j++) begin : g_column
        if (j - SPAN >= 16) begin : g_node
          AO21x1_ASAP7_75t_R u_generate (
            .A1(g_upper_propagate[l-1].span_propagate[j]),
            .A2(g_upper[l-1].span_generate[j-SPAN]),
            .B (g_upper[l-1].span_generate[j]),
            .Y (span_generate[j])
          );
        end else begin : g_pass
          assign span_generate[j] = g_upper[l-1].span_generate[j];
        end
      end
    end
  end

  for (genvar l = 0; l <= 4; l++) begin : g_upper_propagate
    logic [46:16+(1<<l)] span_propagate;
    if (l == 0) begin : g_bit
      assign span_propagate = bit_propagate;
    end else begin : g_merge
      localparam int SPAN = 1 << (l - 1);
      for (genvar j = 16 + (1 << l); j <= 46; j++) begin : g_column
        AND2x2_ASAP7_75t_R u_propagate (
          .A(g_upper_propagate[l-1].span_propagate[j]),
          .B(g_upper_propagate[l-1].span_propagate[j-SPAN]),
          .Y(span_propagate[j])
        );
      end
    end
  end

  // Bits 16 to 47 of the sum are the new state. The low 16 sum bits are
  // dropped, but their carry is kept, so the result is the exact floor.
  logic [47:16] carry_in;
  logic [31:0]  state_next;

  assign carry_in = {g_upper[5].span_generate, low_carry};

  for (genvar j = 16; j <= 47; j++) begin : g_sum
    XOR2x1_ASAP7_75t_R u_sum (
      .A(half_sum[j]),
      .B(carry_in[j]),
      .Y(state_next[j-16])
    );
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

endmodule

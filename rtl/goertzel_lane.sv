// One Goertzel lane: two interleaved fine bins through one two-stage loop.
// Stage 1 forms the radix-4 Booth partial products of c * s[n-1] and reduces
// them to three carry-save rows. Stage 2 compresses those rows with
// t[n] = x[n] - s[n-2], which is prepared off the loop, and adds the last two
// rows in a Kogge-Stone adder, so s[n] is written back every other cycle.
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
  logic [33:0] state_wide;
  logic [DIGITS-1:0][WIDTH-1:0] partial;

  assign state_wide = {{2{state[31]}}, state};

  for (genvar i = 0; i < DIGITS; i++) begin : g_partial
    logic [33:0] magnitude;
    logic [33:0] row;
    assign magnitude = ({34{digits.one[i]}} & state_wide)
                     | ({34{digits.two[i]}} & (state_wide << 1));
    assign row = magnitude ^ {34{digits.neg[i]}};
    assign partial[i] = WIDTH'({~row[33], row[32:0]}) << (2 * i);
  end

  // Stage 1: nine rows to three
  logic [1:0][WIDTH-1:0] level1_a;
  logic [1:0][WIDTH-1:0] level1_b;
  logic [1:0][WIDTH-1:0] level1_c;
  logic [1:0][WIDTH-1:0] level2_a;
  logic [1:0][WIDTH-1:0] level2_b;
  logic [1:0][WIDTH-1:0] level3;
  logic [2:0][WIDTH-1:0] rows;

  assign level1_a = compress(partial[0], partial[1], partial[2]);
  assign level1_b = compress(partial[3], partial[4], partial[5]);
  assign level1_c = compress(partial[6], partial[7], partial[8]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);

  always_ff @(posedge clk) begin
    rows <= {level2_b[1], level3};
  end

  // Off the loop: t[n] with the Booth negation bits
  // The +1 of every negative digit goes into the free low bits of t, and the
  // top digit's +1 (weight 2^16) into its carry-in. t also carries minus the
  // inverted sign bits of rows 0 to 7 (weights 2^33 to 2^47).
  localparam logic [31:0] SIGN_OFFSET = 32'h5556_0000;

  logic [31:0] state_last;
  logic [31:0] addend_sample;
  logic [31:0] addend_back;
  logic [31:0] addend_carry;
  logic [31:0] term_high;
  logic [7:0]  term_neg;
  logic [WIDTH-1:0] term;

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
    term_high <= addend_sample + addend_back + addend_carry + SIGN_OFFSET;
    term_neg <= digits.neg[7:0];
  end

  assign term[WIDTH-1:16] = term_high;

  for (genvar i = 0; i < 8; i++) begin : g_term
    assign term[2*i] = term_neg[i];
    assign term[2*i+1] = 1'b0;
  end

  // Stage 2: four rows to two
  logic [1:0][WIDTH-1:0] level4;
  logic [1:0][WIDTH-1:0] level5;

  assign level4 = compress(rows[0], rows[1], rows[2]);
  assign level5 = compress(level4[0], level4[1], term);

  // Stage 2: Kogge-Stone carry-propagate add. The low 16 sum bits are
  // dropped, but their carries are kept, so the result is the exact floor.
  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] half_sum;

  assign half_sum = level5[0] ^ level5[1];
  assign generate_bits[0] = level5[0] & level5[1];
  assign propagate_bits[0] = half_sum;

  for (genvar l = 0; l < LEVELS; l++) begin : g_prefix
    localparam int SPAN = 1 << l;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[l+1][i] = generate_bits[l][i]
                                     | (propagate_bits[l][i] & generate_bits[l][i-SPAN]);
      end else begin : g_pass
        assign generate_bits[l+1][i] = generate_bits[l][i];
      end
      if (l + 1 < LEVELS) begin : g_propagate
        if (i >= SPAN) begin : g_merge
          assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i-SPAN];
        end else begin : g_pass
          assign propagate_bits[l+1][i] = propagate_bits[l][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    state <= half_sum[WIDTH-1:16] ^ generate_bits[LEVELS][WIDTH-2:15];
  end

endmodule

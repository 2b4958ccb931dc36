`timescale 1ns/1ps
// Scan shift through the eight stitched chains of the gate-level netlist.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 64;
  localparam int MAX_CYCLES = 16384;

  logic       clk_scan = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  // Functional clocks stay low, so that the clock mux passes clk_scan alone
  courser_fft dut (
    .clk_lr            (1'b0),
    .clk_sr            (1'b0),
    .clk_fab           (1'b0),
    .clk_scan          (clk_scan),
    .rst_eng_n         (1'b1),
    .rst_fab_n         (1'b1),
    .sample_valid      (1'b0),
    .sample_ready      (),
    .sample_data       (16'h0000),
    .sample_pixel_start(1'b0),
    .sample_pixel_id   (12'h000),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (16'h0000),
    .ahb_htrans        (2'b00),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'h0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .ahb_hrdata        (),
    .m_axis_tvalid     (),
    .m_axis_tready     (1'b1),
    .m_axis_tdata      (),
    .m_axis_tlast      (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Chain lengths and polarities from the chain report, as +lengthN and +invertN
  int length [CHAINS];
  int invert [CHAINS];
  int cycles;

  // Each chain takes runs of 1 to 16 equal bits, with the lengths from its own
  // 32-bit Galois LFSR; in_bits[i][t] is the bit shifted in on edge t. Single
  // random bits would toggle every flop and its logic cone every other cycle,
  // which makes Icarus twice as slow on the full netlist.
  localparam int LONGEST_RUN = 16;
  logic [31:0]         lfsr [CHAINS];
  logic                level [CHAINS];
  int                  run_left [CHAINS];
  logic [MAX_CYCLES:0] in_bits [CHAINS];
  logic [MAX_CYCLES:0] out_bits [CHAINS];

  int errors = 0;

  initial begin
    int longest;
    int value;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", i), value));
      length[i] = value;
      value = -1;
      void'($value$plusargs($sformatf("invert%0d=%%d", i), value));
      invert[i] = value;
      if (length[i] < 1 || (invert[i] != 0 && invert[i] != 1)) begin
        $display("FAIL scan_shift: no length or polarity for chain %0d", i);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: a chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h1234_5678 ^ (32'h9E37_79B9 * (i + 1));
      level[i] = i[0];
      run_left[i] = 0;
    end
    $display("shifting %0d cycles of clk_scan at 10 ns", cycles);

    // Inputs change with the falling edge, and outputs are read just before it
    for (int t = 1; t <= cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (run_left[i] == 0) begin
          for (int step = 0; step < 4; step++) begin
            lfsr[i] = {1'b0, lfsr[i][31:1]} ^ (lfsr[i][0] ? 32'hA300_0001 : 32'h0);
          end
          run_left[i] = 1 + int'(lfsr[i][15:0]) % LONGEST_RUN;
          level[i] = !level[i];
        end
        run_left[i]--;
        in_bits[i][t] = level[i];
        scan_in[i] = in_bits[i][t];
      end
      #5;
      clk_scan = 1'b1;
      #4.9;
      for (int i = 0; i < CHAINS; i++) begin
        out_bits[i][t] = scan_out[i];
      end
      #0.1;
      clk_scan = 1'b0;
    end

    for (int i = 0; i < CHAINS; i++) begin
      check_chain(i);
    end
    if (errors == 0) begin
      $display("PASS scan_shift: %0d chains", CHAINS);
    end else begin
      $display("FAIL scan_shift: %0d errors", errors);
    end
    $finish;
  end

  // After edge t the last flop of a chain of length L holds the bit taken on
  // edge t-L+1, inverted once per inverting element. Every flop starts
  // unknown, so the output must stay unknown until edge L.
  task automatic check_chain(input int i);
    int first_known;
    int good_bits;
    int inverted_bits;
    int compared;
    logic expected;
    string polarity;
    first_known = 0;
    for (int t = cycles; t >= 1; t--) begin
      if (out_bits[i][t] === 1'b0 || out_bits[i][t] === 1'b1) begin
        first_known = t;
      end else begin
        break;
      end
    end
    good_bits = 0;
    inverted_bits = 0;
    compared = 0;
    for (int t = length[i]; t <= cycles; t++) begin
      expected = in_bits[i][t - length[i] + 1] ^ (invert[i] == 1);
      compared++;
      if (out_bits[i][t] === expected) begin
        good_bits++;
      end else if (out_bits[i][t] === !expected) begin
        inverted_bits++;
      end
    end
    if (first_known != length[i]) begin
      errors++;
      if (first_known == 0) begin
        $display("chain %0d: scan_out[%0d] is still unknown after %0d edges, %0d flops reported",
                 i, i, cycles, length[i]);
      end else begin
        $display("chain %0d: scan_out[%0d] is known from edge %0d on, %0d flops reported",
                 i, i, first_known, length[i]);
      end
    end
    if (good_bits != compared) begin
      errors++;
      $display("chain %0d: %0d of %0d shifted bits wrong", i, compared - good_bits, compared);
      if (inverted_bits == compared) begin
        $display("chain %0d: every bit is inverted, so the polarity differs from the report", i);
      end
    end else begin
      polarity = invert[i] == 1 ? "inverting" : "not inverting";
      $display("chain %0d: %0d flops, %s, %0d shifted bits right", i, length[i], polarity, compared);
    end
  endtask

endmodule

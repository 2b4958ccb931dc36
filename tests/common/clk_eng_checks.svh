// Error count and clk_eng phase check of the clock switching benches.
// Included after clk_eng is declared. The bench defines eng_rose(), which
// traces each rising clk_eng edge to its source while measuring is set.

  localparam int MIN_PHASE_PS = 417;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
      $fflush();
    end
  endfunction

  // Engine clock phases
  bit  measuring = 0;
  time eng_change = 0;
  time min_high = 0;
  time min_low = 0;
  int  eng_edges = 0;

  always @(clk_eng) begin
    time   phase;
    string level;
    phase = $time - eng_change;
    if (measuring) begin
      if (clk_eng === 1'b1) begin
        if (min_low == 0 || phase < min_low) begin
          min_low = phase;
        end
      end else if (clk_eng === 1'b0) begin
        if (min_high == 0 || phase < min_high) begin
          min_high = phase;
        end
      end
      if (clk_eng !== 1'b0 && clk_eng !== 1'b1) begin
        fail($sformatf("clk_eng is %b", clk_eng));
      end else if (phase < MIN_PHASE_PS) begin
        level = clk_eng ? "low" : "high";
        fail($sformatf("clk_eng %s phase of %0t ps", level, phase));
      end
      if (clk_eng === 1'b1) begin
        eng_edges++;
        eng_rose();
      end
    end
    eng_change = $time;
  end

// Coarse power squares each bin from the FFT, sums a pixel's eight segments in one
// bank while the other holds the previous pixel, then swaps the banks. The flag rule
// runs on the final powers of the last segment as they are written, so the flags are
// ready a few cycles after the swap. Bins are taken on even cycles only, so the
// accumulating bank reads on odd cycles and writes on even ones.
module coarse_power (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [5:0]  in_bin,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [2:0]  in_buf,
  input  logic        in_aborted,
  input  logic [20:0] threshold,
  input  logic [6:0]  bin_cap,
  output logic        flag_valid,
  output logic [2:0]  flag_buf,
  output logic        flag_aborted,
  output logic [63:0] flag_mask,
  input  logic        crd_req,
  input  logic [5:0]  crd_addr,
  output logic        crd_ack,
  output logic [20:0] crd_data,
  output logic [31:0] cnt_dropped_bins,
  output logic        idle
);

  localparam logic [20:0] POWER_MAX = '1;

  typedef struct packed {
    logic [5:0] bin;
    logic       first;
    logic       last;
    logic [2:0] buffer;
    logic       aborted;
  } step_t;

  // Input hold and issue, then steps 1 to 4 of the accumulation
  logic               phase;
  logic               hold_valid;
  step_t              hold;
  logic signed [17:0] hold_re;
  logic signed [17:0] hold_im;
  logic               issue;
  logic [4:1]         step_valid;
  step_t              step [1:4];

  // Squarer
  logic signed [17:0] square_in;
  logic signed [8:0]  square_top;
  logic signed [17:0] square_high;
  logic signed [17:0] square_low;
  logic signed [17:0] part_high;
  logic signed [17:0] part_cross;
  logic [17:0]        part_low;
  logic [35:0]        square;
  logic [21:0]        total;
  logic [20:0]        write_data;

  // Banks
  logic        acc_bank;
  logic        acc_read;
  logic        acc_write;
  logic        pixel_end;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [5:0]  bank_addr [2];
  logic [20:0] bank_rdata [2];
  logic [20:0] acc_rdata;
  logic        accumulating;

  // Scan
  logic        scan_bin;
  logic        scan_active;
  logic [2:0]  scan_buf;
  logic [20:0] scan_threshold;
  logic [5:0]  cap_negated;
  logic [31:0][20:0] even_power;
  logic        pair_valid;
  logic [5:0]  pair_bin;
  logic [20:0] pair_left;
  logic [20:0] pair_center;
  logic [20:0] pair_right;
  logic        ratio_valid;
  logic [5:0]  ratio_bin;
  logic [20:0] ratio_left;
  logic [20:0] ratio_center;
  logic [28:0] center_high;
  logic [28:0] center_low;
  logic [28:0] right_high;
  logic [28:0] right_low;
  logic signed [29:0] margin_left;
  logic signed [29:0] margin_right;
  logic        sign_valid;
  logic [5:0]  sign_bin;
  logic        left_beats;
  logic        right_beats;
  logic [63:0] above;
  logic [63:0] beats;
  logic [63:0] flagged;
  logic [31:0] pair_flagged;
  logic        lower_ready;
  logic        rank_valid;
  logic        last_valid;
  logic        dropped_valid;
  logic [31:0] pair_kept;
  logic [7:0][6:0] group_margin;
  logic [7:1][2:0] group_count;
  logic [5:0]  first_margin;
  logic [3:1][5:0] low_margin;
  logic [2:0][4:0] high_prefix;
  logic        room;
  logic        late;
  logic [6:0]  lower_margin;
  logic [6:0]  dropped_margin;
  logic [5:0]  dropped_count;
  logic [63:0] mask;
  logic        abort_pending;
  logic [2:0]  abort_buf;

  // Readback
  logic       read_pending;
  logic [5:0] read_addr;
  logic       read_issue;
  logic [1:0] read_flight;
  logic [1:0] read_bank;

  // Take a bin on the first even cycle after it arrives
  assign issue = hold_valid && !phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      phase <= !phase;
      if (in_valid) begin
        hold_valid <= 1'b1;
      end else if (issue) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold.bin <= in_bin;
      hold.first <= in_first;
      hold.last <= in_last;
      hold.buffer <= in_buf;
      hold.aborted <= in_aborted;
      hold_re <= in_re;
      hold_im <= in_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[3:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    step[1] <= hold;
    for (int i = 2; i <= 4; i++) begin
      step[i] <= step[i-1];
    end
  end

  // The squarer splits x = 512 h + l, so x^2 = 2^18 h^2 + 2^10 h l + l^2. The
  // real part enters in the issue cycle and the imaginary part one cycle
  // later, when the real square is added in. The operand is registered, so
  // that its select does not sit in front of the products. It is loaded a
  // cycle ahead with the real part the hold will have in the issue cycle, and
  // in the issue cycle with the imaginary part.
  always_ff @(posedge clk) begin
    if (issue) begin
      square_in <= hold_im;
    end else begin
      square_in <= in_valid ? in_re : hold_re;
    end
  end

  assign square_top  = square_in[17:9];
  assign square_high = 18'(square_top);
  assign square_low  = {9'd0, square_in[8:0]};

  always_ff @(posedge clk) begin
    part_high <= square_high * square_high;
    part_cross <= square_high * square_low;
    part_low <= square_in[8:0] * square_in[8:0];
  end

  always_ff @(posedge clk) begin
    square <= (36'(part_high) << 18) + (36'(part_cross) << 10) + 36'(part_low)
              + (step_valid[2] ? square : 36'd0);
  end

  // Read in step 1, sum and saturation in step 3, write in step 4
  assign total = 22'(step[3].first ? 21'd0 : acc_rdata) + 22'(square >> 15);

  always_ff @(posedge clk) begin
    write_data <= total[21] ? POWER_MAX : total[20:0];
  end

  assign acc_read  = step_valid[1] && !step[1].first && !step[1].aborted;
  assign acc_write = step_valid[4] && !step[4].aborted;
  assign pixel_end = step_valid[4] && step[4].last && step[4].bin == 6'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_bank <= 1'b0;
      accumulating <= 1'b0;
    end else begin
      if (pixel_end && !step[4].aborted) begin
        acc_bank <= !acc_bank;
      end
      if (in_valid) begin
        accumulating <= 1'b1;
      end else if (pixel_end) begin
        accumulating <= 1'b0;
      end
    end
  end

  // The accumulating bank serves steps 1 and 4, the held bank serves readback
  assign read_issue = read_pending;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic accumulate;

    assign accumulate     = acc_bank == 1'(b);
    assign bank_enable[b] = accumulate ? acc_read || acc_write : read_issue;
    assign bank_write[b]  = accumulate && acc_write;
    assign bank_addr[b]   = accumulate ? (acc_write ? step[4].bin : step[1].bin) : read_addr;

    coarse_ram u_ram (
      .clk   (clk),
      .enable(bank_enable[b]),
      .write (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

  assign acc_rdata  = bank_rdata[acc_bank];

  // The last segment brings its bins in bit-reversed order, the even bins in
  // its first half and the odd bins in its second. We keep the even powers in
  // registers, and each odd bin b then settles beats(b-1) and beats(b) with
  // its two neighbours. Bin 63 comes last.
  assign scan_bin = step_valid[4] && step[4].last && !step[4].aborted;

  always_ff @(posedge clk) begin
    if (scan_bin && step[4].bin == 6'd0) begin
      scan_buf <= step[4].buffer;
      scan_threshold <= threshold;
      cap_negated <= -(bin_cap == '0 || bin_cap > 7'd32 ? 6'd32 : 6'(bin_cap));
    end
    if (scan_bin) begin
      above[step[4].bin] <= write_data > scan_threshold;
      if (!step[4].bin[0]) begin
        even_power[step[4].bin[5:1]] <= write_data;
      end
    end
  end

  // Neighbours of an odd bin
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      ratio_valid <= 1'b0;
      sign_valid <= 1'b0;
    end else begin
      pair_valid <= scan_bin && step[4].bin[0];
      ratio_valid <= pair_valid;
      sign_valid <= ratio_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_bin <= step[4].bin;
    pair_center <= write_data;
    pair_left <= even_power[step[4].bin[5:1]];
    pair_right <= step[4].bin == 6'd63 ? 21'd0 : even_power[5'(step[4].bin[5:1] + 1'b1)];
  end

  // 151 P in two parts
  always_ff @(posedge clk) begin
    ratio_bin <= pair_bin;
    ratio_left <= pair_left;
    ratio_center <= pair_center;
    center_high <= (29'(pair_center) << 7) + (29'(pair_center) << 4);
    center_low <= (29'(pair_center) << 2) + (29'(pair_center) << 1) + 29'(pair_center);
    right_high <= (29'(pair_right) << 7) + (29'(pair_right) << 4);
    right_low <= (29'(pair_right) << 2) + (29'(pair_right) << 1) + 29'(pair_right);
  end

  assign margin_left  = {2'b0, ratio_left, 7'd0} - 30'(center_high) - 30'(center_low);
  assign margin_right = {2'b0, ratio_center, 7'd0} - 30'(right_high) - 30'(right_low);

  // The signs are registered ahead of the 64 beats() registers, which keeps
  // the 30-bit subtraction and their write apart
  always_ff @(posedge clk) begin
    sign_bin <= ratio_bin;
    left_beats <= margin_left >= 30'sd0;
    right_beats <= ratio_bin == 6'd63 || margin_right >= 30'sd0;
    if (sign_valid) begin
      beats[sign_bin - 6'd1] <= left_beats;
      beats[sign_bin] <= right_beats;
    end
  end

  // Flagged bins, then BIN_CAP by rank
  assign flagged = above & beats & ~{beats[62:0], 1'b0} & ~64'd1;

  // Two neighbours are never both flagged, since bin b needs beats(b) and bin
  // b+1 needs its inverse. A pair of bins therefore holds at most one flag, and
  // ranks are counted over 32 pairs.
  for (genvar p = 0; p < 32; p++) begin : g_pair
    assign pair_flagged[p] = flagged[2*p] || flagged[2*p+1];
  end

  // Bins come at most every other cycle, so bins 0 to 61 have settled when
  // bin 63 reaches the ratio stage. Their ranks are counted while bin 63 passes
  // the ratio and sign stages, so BIN_CAP adds no cycle to the flag event.
  assign lower_ready = ratio_valid && ratio_bin == 6'd63;

  // Group j holds pairs 4j to 4j+3. The negated cap is added to group 0's
  // count in the first step, which keeps the sums of the later steps short.
  always_ff @(posedge clk) begin
    if (lower_ready) begin
      first_margin <= cap_negated + 6'(pair_flagged[0]) + 6'(pair_flagged[1]) + 6'(pair_flagged[2])
                      + 6'(pair_flagged[3]);
      for (int j = 1; j < 8; j++) begin
        group_count[j] <= 3'(pair_flagged[4*j]) + 3'(pair_flagged[4*j+1]) + 3'(pair_flagged[4*j+2])
                          + 3'(pair_flagged[4*j+3] && j < 7);
      end
    end
    if (rank_valid) begin
      for (int j = 1; j < 4; j++) begin
        low_margin[j] <= first_margin + 6'(group_count[1]) + (j >= 2 ? 6'(group_count[2]) : 6'd0)
                         + (j == 3 ? 6'(group_count[3]) : 6'd0);
      end
      for (int j = 0; j < 3; j++) begin
        high_prefix[j] <= 5'(group_count[4]) + 5'(group_count[5]) + (j >= 1 ? 5'(group_count[6]) : 5'd0)
                          + (j == 2 ? 5'(group_count[7]) : 5'd0);
      end
    end
  end

  // A pair is kept while its rank, the count of flags below it, is under
  // BIN_CAP. We hold the cap negated, so that each test is the sign of one
  // sum. No more than 32 bins can be flagged, so a cap above 32 acts as 32.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (j)
        0: group_margin[j] = 7'(signed'(cap_negated));
        1: group_margin[j] = 7'(signed'(first_margin));
        2, 3, 4: group_margin[j] = 7'(signed'(low_margin[j-1]));
        5: group_margin[j] = 7'(signed'(low_margin[3])) + 7'(group_count[4]);
        default: group_margin[j] = 7'(signed'(low_margin[3])) + 7'(high_prefix[j-6]);
      endcase
    end
    for (int p = 0; p < 32; p++) begin
      logic [1:0] below;
      logic [6:0] rank_margin;
      below = '0;
      for (int i = 4 * (p / 4); i < p; i++) begin
        below = below + 2'(pair_flagged[i]);
      end
      rank_margin = group_margin[p/4] + 7'(below);
      pair_kept[p] = rank_margin[6];
    end
  end

  // Bins 62 and 63, which bin 63 settles, are kept while the flags below
  // them are under the cap, and only one of them can be flagged
  assign late = flagged[62] || flagged[63];
  assign lower_margin = 7'(signed'(low_margin[3])) + 7'(high_prefix[2]);
  assign room = lower_margin[6];
  assign dropped_margin = lower_margin + 7'(late);

  always_ff @(posedge clk) begin
    if (last_valid) begin
      dropped_count <= dropped_margin[6] ? 6'd0 : dropped_margin[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      rank_valid <= 1'b0;
      last_valid <= 1'b0;
      dropped_valid <= 1'b0;
      mask <= '0;
      cnt_dropped_bins <= '0;
      abort_pending <= 1'b0;
      flag_valid <= 1'b0;
      flag_aborted <= 1'b0;
      flag_buf <= '0;
    end else begin
      flag_valid <= 1'b0;

      if (scan_bin && step[4].bin == 6'd0) begin
        scan_active <= 1'b1;
      end else if (last_valid) begin
        scan_active <= 1'b0;
      end
      rank_valid <= lower_ready;
      last_valid <= rank_valid;
      dropped_valid <= last_valid;

      if (dropped_valid) begin
        cnt_dropped_bins <= cnt_dropped_bins + 32'(dropped_count);
      end

      if (pixel_end && step[4].aborted) begin
        abort_pending <= 1'b1;
        abort_buf <= step[4].buffer;
      end

      // One event per pixel, the scan result or, once no scan is running, an
      // aborted pixel
      if (last_valid) begin
        flag_valid <= 1'b1;
        flag_aborted <= 1'b0;
        flag_buf <= scan_buf;
        for (int k = 0; k < 62; k++) begin
          mask[k] <= flagged[k] && pair_kept[k/2];
        end
        mask[62] <= flagged[62] && room;
        mask[63] <= flagged[63] && room;
      end else if (abort_pending && !scan_active) begin
        abort_pending <= 1'b0;
        flag_valid <= 1'b1;
        flag_aborted <= 1'b1;
        flag_buf <= abort_buf;
        mask <= '0;
      end
    end
  end

  assign flag_mask = mask;

  // Readback of the held bank
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_flight <= '0;
      crd_ack <= 1'b0;
    end else begin
      if (crd_req) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      read_flight <= {read_flight[0], read_issue};
      crd_ack <= read_flight[1];
    end
  end

  always_ff @(posedge clk) begin
    if (crd_req) begin
      read_addr <= crd_addr;
    end
    read_bank <= {read_bank[0], !acc_bank};
    if (read_flight[1]) begin
      crd_data <= bank_rdata[read_bank[1]];
    end
  end

  assign idle = !accumulating && !hold_valid && !scan_active && !abort_pending && !dropped_valid
                && !read_pending && read_flight == '0 && !crd_ack;

endmodule

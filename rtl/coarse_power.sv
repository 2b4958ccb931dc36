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
  logic [6:0]  scan_cap;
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
  logic [63:0] above;
  logic [63:0] beats;
  logic        rank_start;
  logic        count_valid;
  logic        base_valid;
  logic        keep_valid;
  logic [63:0] flagged;
  logic [63:0] rank_flagged;
  logic [7:0][2:0] group_count;
  logic [7:0][5:0] base_sum;
  logic [7:0][5:0] group_base;
  logic [5:0]  flagged_total;
  logic [63:0] keep;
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
      scan_cap <= bin_cap == '0 || bin_cap > 7'd64 ? 7'd64 : bin_cap;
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
    end else begin
      pair_valid <= scan_bin && step[4].bin[0];
      ratio_valid <= pair_valid;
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

  always_ff @(posedge clk) begin
    if (ratio_valid) begin
      beats[ratio_bin - 6'd1] <= margin_left >= 30'sd0;
      beats[ratio_bin] <= ratio_bin == 6'd63 || margin_right >= 30'sd0;
    end
  end

  // Flagged bins, then their ranks for BIN_CAP
  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(bits[i]);
    end
    return count;
  endfunction

  assign flagged = above & beats & ~{beats[62:0], 1'b0} & ~64'd1;

  always_comb begin
    base_sum[0] = '0;
    for (int j = 1; j < 8; j++) begin
      base_sum[j] = base_sum[j-1] + 6'(group_count[j-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rank_start) begin
      rank_flagged <= flagged;
      for (int j = 0; j < 8; j++) begin
        group_count[j] <= 3'(ones(flagged[8*j +: 8]));
      end
    end
    if (count_valid) begin
      group_base <= base_sum;
      flagged_total <= base_sum[7] + 6'(group_count[7]);
    end
    if (base_valid) begin
      for (int j = 0; j < 8; j++) begin
        for (int k = 0; k < 8; k++) begin
          keep[8*j+k] <= rank_flagged[8*j+k]
                         && 7'(group_base[j]) + 7'(ones(rank_flagged[8*j +: 8] & 8'((9'd1 << k) - 9'd1))) < scan_cap;
        end
      end
      dropped_count <= 7'(flagged_total) > scan_cap ? 6'(7'(flagged_total) - scan_cap) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      rank_start <= 1'b0;
      count_valid <= 1'b0;
      base_valid <= 1'b0;
      keep_valid <= 1'b0;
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
      end else if (keep_valid) begin
        scan_active <= 1'b0;
      end
      rank_start <= ratio_valid && ratio_bin == 6'd63;
      count_valid <= rank_start;
      base_valid <= count_valid;
      keep_valid <= base_valid;

      if (keep_valid) begin
        cnt_dropped_bins <= cnt_dropped_bins + 32'(dropped_count);
      end

      if (pixel_end && step[4].aborted) begin
        abort_pending <= 1'b1;
        abort_buf <= step[4].buffer;
      end

      // One event per pixel, the scan result or, once no scan is running, an
      // aborted pixel
      if (keep_valid) begin
        flag_valid <= 1'b1;
        flag_aborted <= 1'b0;
        flag_buf <= scan_buf;
        mask <= keep;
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

  assign idle = !accumulating && !hold_valid && !scan_active && !abort_pending
                && !read_pending && read_flight == '0 && !crd_ack;

endmodule

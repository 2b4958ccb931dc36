// Coarse power squares each bin from the FFT, sums a pixel's eight segments in one
// bank while the other holds the previous pixel, then swaps the banks and scans
// the held bank with the flag rule. Bins are taken on even cycles only, so the
// accumulating bank reads on odd cycles and writes on even ones. One squarer
// serves both parts of a bin on two cycles.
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
  logic [20:0] held_rdata;
  logic        accumulating;

  // Scan
  logic        scan_active;
  logic [6:0]  scan_index;
  logic        scan_step;
  logic        scan_read;
  logic [1:0]  scan_flight;
  logic [6:0]  scan_flight_index [2];
  logic [2:0]  scan_buf;
  logic [20:0] scan_threshold;
  logic [6:0]  scan_cap;
  logic        look_valid;
  logic [6:0]  look_index;
  logic [20:0] look_power;
  logic [28:0] look_high;
  logic [28:0] look_low;
  logic signed [29:0] margin;
  logic [20:0] prev_power;
  logic        prev_beats;
  logic        beats;
  logic        flagged;
  logic        keep;
  logic        dropped;
  logic [6:0]  kept;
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

  // The accumulating bank serves steps 1 and 4, the held bank serves the
  // scan and, between scans, readback
  assign read_issue = read_pending && !scan_read;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic accumulate;

    assign accumulate     = acc_bank == 1'(b);
    assign bank_enable[b] = accumulate ? acc_read || acc_write : scan_read || read_issue;
    assign bank_write[b]  = accumulate && acc_write;
    assign bank_addr[b]   = accumulate ? (acc_write ? step[4].bin : step[1].bin)
                                       : (scan_read ? scan_index[5:0] : read_addr);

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
  assign held_rdata = bank_rdata[!acc_bank];

  // The scan reads a bin in each of steps 0 to 63, and step 64 closes bin 63
  assign scan_step = scan_active && scan_index <= 7'd64;
  assign scan_read = scan_step && !scan_index[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_index <= '0;
      scan_flight <= '0;
    end else begin
      if (pixel_end && !step[4].aborted) begin
        scan_active <= 1'b1;
        scan_index <= '0;
      end else if (scan_step) begin
        scan_index <= scan_index + 1'b1;
      end else if (look_valid && look_index == 7'd64) begin
        scan_active <= 1'b0;
      end
      scan_flight <= {scan_flight[0], scan_step};
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_end && !step[4].aborted) begin
      scan_buf <= step[4].buffer;
      scan_threshold <= threshold;
      scan_cap <= bin_cap == '0 || bin_cap > 7'd64 ? 7'd64 : bin_cap;
    end
    scan_flight_index[0] <= scan_index;
    scan_flight_index[1] <= scan_flight_index[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= scan_flight[1];
    end
  end

  always_ff @(posedge clk) begin
    look_index <= scan_flight_index[1];
    look_power <= held_rdata;
    look_high <= (29'(held_rdata) << 7) + (29'(held_rdata) << 4);
    look_low <= (29'(held_rdata) << 2) + (29'(held_rdata) << 1) + 29'(held_rdata);
  end

  // Flag rule on bin b = look_index - 1, with P[b] in prev_power and
  // 151 P[b+1] in two parts
  assign margin  = {2'b0, prev_power, 7'd0} - 30'(look_high) - 30'(look_low);
  assign beats   = look_index == 7'd64 || margin >= 30'sd0;
  assign flagged = look_valid && look_index >= 7'd2 && prev_power > scan_threshold && beats && !prev_beats;
  assign keep    = kept < scan_cap;

  always_ff @(posedge clk) begin
    if (look_valid) begin
      prev_power <= look_power;
      prev_beats <= beats;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kept <= '0;
      mask <= '0;
      dropped <= 1'b0;
      cnt_dropped_bins <= '0;
      abort_pending <= 1'b0;
      flag_valid <= 1'b0;
      flag_aborted <= 1'b0;
      flag_buf <= '0;
    end else begin
      flag_valid <= 1'b0;

      if (pixel_end && !step[4].aborted) begin
        kept <= '0;
        mask <= '0;
      end else if (flagged && keep) begin
        kept <= kept + 1'b1;
        mask[6'(look_index - 1'b1)] <= 1'b1;
      end

      // Counted a cycle after the decision, which keeps the flag rule out of
      // the counter's carry path
      dropped <= flagged && !keep;
      if (dropped) begin
        cnt_dropped_bins <= cnt_dropped_bins + 1'b1;
      end

      if (pixel_end && step[4].aborted) begin
        abort_pending <= 1'b1;
        abort_buf <= step[4].buffer;
      end

      // One event per pixel, the scan result or, once no scan is running, an
      // aborted pixel
      if (look_valid && look_index == 7'd64) begin
        flag_valid <= 1'b1;
        flag_aborted <= 1'b0;
        flag_buf <= scan_buf;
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

  assign idle = !accumulating && !hold_valid && !scan_active && !abort_pending && !dropped
                && !read_pending && read_flight == '0 && !crd_ack;

endmodule

// The coarse FFT reads each pixel's buffer behind the ingress writer and feeds the
// 128-point SDF FFT one sample per cycle, stalling when the next word is not yet
// written. A pixel's first segment waits until all of its 32 words are in the
// buffer. Each segment carries a tag (buffer, first, last, aborted) that comes
// out with its bins one segment later, so a pixel's last segment is pushed out
// by the next pixel's first segment if that is complete, else by a segment of
// zeros.
module coarse_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pix_start,
  input  logic        pix_done,
  input  logic        pix_abort,
  input  logic [2:0]  pix_buf,
  input  logic        wr_en,
  input  logic [2:0]  wr_buf,
  input  logic [7:0]  wr_addr,
  output logic        rd_en,
  output logic [2:0]  rd_buf,
  output logic [7:0]  rd_addr,
  input  logic        rd_ack,
  input  logic [63:0] rd_data,
  output logic        out_valid,
  output logic [5:0]  out_bin,
  output logic [17:0] out_re,
  output logic [17:0] out_im,
  output logic        out_first,
  output logic        out_last,
  output logic [2:0]  out_buf,
  output logic        out_aborted,
  output logic        idle
);

  localparam int FIFO_DEPTH = 3;

  typedef struct packed {
    logic       valid;
    logic [2:0] buffer;
    logic       first;
    logic       last;
    logic       aborted;
  } tag_t;

  // Pixel queue
  logic [2:0] queue_buf [8];
  logic [7:0] queue_aborted;
  logic [3:0] queue_tail;
  logic [3:0] read_pixel;
  logic [3:0] feed_pixel;
  logic [3:0] newest;

  // Words written of the newest pixel, including a write in this cycle
  logic [8:0] written;
  logic [8:0] written_now;
  logic [2:0] newest_buf;
  logic       newest_write;
  logic       first_written;

  // Reader
  logic       request_valid;
  logic       request_token;
  logic [2:0] request_buf;
  logic [7:0] request_word;
  logic [7:0] read_word;
  logic [1:0] reserved;
  logic [2:0] flight_valid;
  logic [2:0] flight_token;
  logic       reader_busy;
  logic       reader_newest;
  logic       reader_aborted;
  logic       word_written;
  logic       request_free;
  logic       room;
  logic       issue_read;
  logic       issue_token;

  // Word FIFO of four 12-bit samples, or a token that ends an aborted pixel
  logic [48:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [48:0] fifo_head;
  logic        head_word;
  logic        head_token;

  // Feeder
  logic [6:0]  position;
  logic [2:0]  segment;
  logic        zero_fill;
  logic        drain_pending;
  tag_t        tag;
  logic        feed;
  logic        feed_zero;
  logic [11:0] feed_sample;
  logic        start_word;
  logic        start_token;
  logic        start_drain;
  logic        next_queued;
  logic        next_ready;

  // Segment tags on their way to the output
  tag_t       tag_front;
  tag_t       tag_back;
  logic [1:0] tag_count;
  logic       tag_push;
  logic       tag_pop;

  // Datapath
  logic               window_valid;
  logic signed [11:0] window_sample;
  logic               s1_valid;
  logic signed [12:0] s1_re;
  logic signed [12:0] s1_im;
  logic               s2_valid;
  logic signed [13:0] s2_re;
  logic signed [13:0] s2_im;
  logic               t128_valid;
  logic signed [13:0] t128_re;
  logic signed [13:0] t128_im;
  logic               s3_valid;
  logic signed [14:0] s3_re;
  logic signed [14:0] s3_im;
  logic               s4_valid;
  logic signed [15:0] s4_re;
  logic signed [15:0] s4_im;
  logic               t32_valid;
  logic signed [15:0] t32_re;
  logic signed [15:0] t32_im;
  logic               s5_valid;
  logic signed [16:0] s5_re;
  logic signed [16:0] s5_im;
  logic               s6_valid;
  logic signed [17:0] s6_re;
  logic signed [17:0] s6_im;
  logic               t8_valid;
  logic signed [17:0] t8_re;
  logic signed [17:0] t8_im;
  logic               t8_negate_im;
  logic               s7_valid;
  logic signed [17:0] s7_re;
  logic signed [17:0] s7_im;
  logic [6:0]         out_position;

  // Every written word is seen on the write port, so the end of a pixel
  // needs no pulse of its own. The FFT takes the top 12 bits of a sample.
  logic        unused_done;
  logic [15:0] unused_fraction;

  assign unused_done     = pix_done;
  assign unused_fraction = {rd_data[51:48], rd_data[35:32], rd_data[19:16], rd_data[3:0]};

  // Pixel queue, in start order
  assign newest = queue_tail - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail <= '0;
      queue_aborted <= '0;
    end else begin
      if (pix_start) begin
        queue_tail <= queue_tail + 1'b1;
        queue_aborted[queue_tail[2:0]] <= 1'b0;
      end
      if (pix_abort) begin
        queue_aborted[newest[2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pix_start) begin
      queue_buf[queue_tail[2:0]] <= pix_buf;
    end
  end

  assign newest_write  = wr_en && wr_buf == newest_buf;
  assign written_now   = newest_write ? 9'(wr_addr) + 1'b1 : written;
  assign first_written = written_now >= 9'd32;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      newest_buf <= '0;
    end else if (pix_start) begin
      written <= '0;
      newest_buf <= pix_buf;
    end else begin
      written <= written_now;
    end
  end

  // The reader has one request register, held until acknowledged. Tokens pass through
  // the same register so that they stay in order with the reads. A word
  // written in this cycle may be requested, because the request goes out in
  // the next cycle. No word of the newest pixel is read before its first
  // segment is complete, so a pixel aborted earlier leaves only its token.
  assign reader_busy    = read_pixel != queue_tail;
  assign reader_newest  = read_pixel == newest;
  assign reader_aborted = queue_aborted[read_pixel[2:0]];
  assign word_written   = !reader_newest || (first_written && 9'(read_word) < written_now);
  assign request_free   = !request_valid || request_token || rd_ack;
  assign room           = reserved != 2'(FIFO_DEPTH);

  assign issue_token = request_free && room && reader_busy && reader_aborted;
  assign issue_read  = request_free && room && reader_busy && !reader_aborted && word_written
                       && !(pix_abort && reader_newest);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_token <= 1'b0;
      read_pixel <= '0;
      read_word <= '0;
    end else if (issue_token) begin
      request_valid <= 1'b1;
      request_token <= 1'b1;
      read_pixel <= read_pixel + 1'b1;
      read_word <= '0;
    end else if (issue_read) begin
      request_valid <= 1'b1;
      request_token <= 1'b0;
      read_word <= read_word + 1'b1;
      if (read_word == 8'd255) begin
        read_pixel <= read_pixel + 1'b1;
      end
    end else if (request_free) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      request_buf <= queue_buf[read_pixel[2:0]];
      request_word <= read_word;
    end
  end

  assign rd_en   = request_valid && !request_token;
  assign rd_buf  = request_buf;
  assign rd_addr = request_word;

  // Read data returns three cycles after the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      flight_token <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], request_valid && (request_token || rd_ack)};
      flight_token <= {flight_token[1:0], request_token};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(issue_read || issue_token) - 2'(fifo_pop);
    end
  end

  // Word FIFO
  assign fifo_push  = flight_valid[2];
  assign fifo_head  = fifo_entry[fifo_read];
  assign head_word  = fifo_count != '0 && !fifo_head[48];
  assign head_token = fifo_count != '0 && fifo_head[48];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= {flight_token[2], rd_data[63:52], rd_data[47:36], rd_data[31:20], rd_data[15:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write == 2'(FIFO_DEPTH - 1) ? '0 : fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read == 2'(FIFO_DEPTH - 1) ? '0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // Feeder decisions at a segment boundary. After a pixel's last segment the
  // next pixel's words or token are only waited for when they are sure to
  // come within a few cycles: its first segment is complete, or it is aborted.
  assign next_queued = feed_pixel != queue_tail;
  assign next_ready  = next_queued
                       && (feed_pixel != newest || first_written || queue_aborted[feed_pixel[2:0]]);
  assign start_word  = !zero_fill && position == '0 && head_word;
  assign start_token = !zero_fill && position == '0 && head_token;
  assign start_drain = !zero_fill && position == '0 && !head_word && !head_token && drain_pending
                       && !next_ready;

  // A sample enters from the head word, or a zero while filling or draining
  assign feed      = zero_fill || start_token || start_drain || head_word;
  assign feed_zero = zero_fill || start_token || start_drain;
  assign fifo_pop  = !zero_fill && ((head_word && position[1:0] == 2'd3) || head_token);

  always_comb begin
    case (position[1:0])
      2'd0:    feed_sample = fifo_head[11:0];
      2'd1:    feed_sample = fifo_head[23:12];
      2'd2:    feed_sample = fifo_head[35:24];
      default: feed_sample = fifo_head[47:36];
    endcase
    if (feed_zero) begin
      feed_sample = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      segment <= '0;
      zero_fill <= 1'b0;
      drain_pending <= 1'b0;
      feed_pixel <= '0;
      tag <= '0;
    end else begin
      if (feed) begin
        position <= position + 1'b1;
      end

      // Segment start
      if (feed && position == '0) begin
        drain_pending <= 1'b0;
      end

      if (start_word) begin
        tag <= '{valid: 1'b1, buffer: queue_buf[feed_pixel[2:0]], first: segment == '0,
                 last: segment == 3'd7, aborted: 1'b0};
      end else if (start_token) begin
        tag <= '{valid: 1'b1, buffer: queue_buf[feed_pixel[2:0]], first: segment == '0,
                 last: 1'b1, aborted: 1'b1};
      end else if (start_drain) begin
        tag <= '0;
      end else if (head_token && !zero_fill) begin
        tag.last <= 1'b1;
        tag.aborted <= 1'b1;
      end

      // An abort ends the pixel. The rest of its segment is zeros, or a whole
      // segment of zeros at a boundary.
      if (head_token && !zero_fill) begin
        feed_pixel <= feed_pixel + 1'b1;
        segment <= '0;
        zero_fill <= 1'b1;
      end else if (start_drain) begin
        zero_fill <= 1'b1;
      end else if (feed && position == 7'd127) begin
        zero_fill <= 1'b0;
      end

      // Segment end
      if (feed && position == 7'd127) begin
        if (tag.valid && tag.last) begin
          drain_pending <= 1'b1;
        end
        if (!zero_fill) begin
          segment <= segment + 1'b1;
          if (segment == 3'd7) begin
            feed_pixel <= feed_pixel + 1'b1;
          end
        end
      end
    end
  end

  // Tags leave the input at a segment's last sample and the output after its
  // bin 127, two at most in flight. The reset entry stands for the segment
  // before the first, whose bins are not sent.
  assign tag_push = feed && position == 7'd127;
  assign tag_pop  = s7_valid && out_position == 7'd127;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_front <= '0;
      tag_back <= '0;
      tag_count <= 2'd1;
    end else begin
      if (tag_pop) begin
        tag_front <= tag_count == 2'd2 ? tag_back : tag;
      end else if (tag_push && tag_count == '0) begin
        tag_front <= tag;
      end
      if (tag_push && (tag_count == 2'd2 || (tag_count == 2'd1 && !tag_pop))) begin
        tag_back <= tag;
      end
      tag_count <= tag_count + 2'(tag_push) - 2'(tag_pop);
    end
  end

  // FFT
  hann_window u_window (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (feed),
    .in_sample (feed_sample),
    .out_valid (window_valid),
    .out_sample(window_sample)
  );

  fft_stage #(.SPAN(64), .IN_WIDTH(12), .WIDTH(13), .REAL(1'b1), .INIT(0)) u_stage1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (window_valid),
    .in_re       (window_sample),
    .in_im       (12'sd0),
    .in_negate_im(1'b0),
    .out_valid   (s1_valid),
    .out_re      (s1_re),
    .out_im      (s1_im)
  );

  fft_stage #(.SPAN(32), .IN_WIDTH(13), .WIDTH(14), .ROTATE(1'b1), .INIT(64)) u_stage2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (s1_valid),
    .in_re       (s1_re),
    .in_im       (s1_im),
    .in_negate_im(1'b0),
    .out_valid   (s2_valid),
    .out_re      (s2_re),
    .out_im      (s2_im)
  );

  fft_twiddle #(.POINTS(128), .WIDTH(14), .INIT(32)) u_twiddle128 (
    .clk      (clk),
    .rst      (rst),
    .in_valid (s2_valid),
    .in_re    (s2_re),
    .in_im    (s2_im),
    .out_valid(t128_valid),
    .out_re   (t128_re),
    .out_im   (t128_im)
  );

  fft_stage #(.SPAN(16), .IN_WIDTH(14), .WIDTH(15), .INIT(0)) u_stage3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (t128_valid),
    .in_re       (t128_re),
    .in_im       (t128_im),
    .in_negate_im(1'b0),
    .out_valid   (s3_valid),
    .out_re      (s3_re),
    .out_im      (s3_im)
  );

  fft_stage #(.SPAN(8), .IN_WIDTH(15), .WIDTH(16), .ROTATE(1'b1), .INIT(16)) u_stage4 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (s3_valid),
    .in_re       (s3_re),
    .in_im       (s3_im),
    .in_negate_im(1'b0),
    .out_valid   (s4_valid),
    .out_re      (s4_re),
    .out_im      (s4_im)
  );

  fft_twiddle #(.POINTS(32), .WIDTH(16), .INIT(8)) u_twiddle32 (
    .clk      (clk),
    .rst      (rst),
    .in_valid (s4_valid),
    .in_re    (s4_re),
    .in_im    (s4_im),
    .out_valid(t32_valid),
    .out_re   (t32_re),
    .out_im   (t32_im)
  );

  fft_stage #(.SPAN(4), .IN_WIDTH(16), .WIDTH(17), .INIT(0)) u_stage5 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (t32_valid),
    .in_re       (t32_re),
    .in_im       (t32_im),
    .in_negate_im(1'b0),
    .out_valid   (s5_valid),
    .out_re      (s5_re),
    .out_im      (s5_im)
  );

  fft_stage #(.SPAN(2), .IN_WIDTH(17), .WIDTH(18), .ROTATE(1'b1), .INIT(4)) u_stage6 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (s5_valid),
    .in_re       (s5_re),
    .in_im       (s5_im),
    .in_negate_im(1'b0),
    .out_valid   (s6_valid),
    .out_re      (s6_re),
    .out_im      (s6_im)
  );

  fft_eighth #(.WIDTH(18), .INIT(2)) u_eighth (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (s6_valid),
    .in_re        (s6_re),
    .in_im        (s6_im),
    .out_valid    (t8_valid),
    .out_re       (t8_re),
    .out_im       (t8_im),
    .out_negate_im(t8_negate_im)
  );

  fft_stage #(.SPAN(1), .IN_WIDTH(18), .WIDTH(18), .INIT(0)) u_stage7 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (t8_valid),
    .in_re       (t8_re),
    .in_im       (t8_im),
    .in_negate_im(t8_negate_im),
    .out_valid   (s7_valid),
    .out_re      (s7_re),
    .out_im      (s7_im)
  );

  // Output position n: bin bitrev(n), bins 0 to 63 at even n
  always_ff @(posedge clk) begin
    if (rst) begin
      out_position <= 7'd1;
    end else if (s7_valid) begin
      out_position <= out_position + 1'b1;
    end
  end

  assign out_valid   = s7_valid && !out_position[0] && tag_count != '0 && tag_front.valid;
  assign out_bin     = {out_position[1], out_position[2], out_position[3], out_position[4],
                        out_position[5], out_position[6]};
  assign out_re      = s7_re;
  assign out_im      = s7_im;
  assign out_first   = tag_front.first;
  assign out_last    = tag_front.last;
  assign out_buf     = tag_front.buffer;
  assign out_aborted = tag_front.aborted;

  assign idle = !next_queued && !zero_fill && position == '0 && !drain_pending
                && !(tag_count != '0 && tag_front.valid) && !(tag_count == 2'd2 && tag_back.valid);

endmodule

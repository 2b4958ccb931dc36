// Detection FIFO from clk_eng to clk_fab, with a first-word fall-through head.
// Records go into the register file macro behind Gray-coded pointers, and the
// fabric side loads the oldest one into a head register for the stream slice. A
// reset of either side flushes the FIFO through a four-phase request from the
// fabric side, which the engine side answers whenever clk_eng runs, so a flush
// also waits out a clock switch. The stream slice behind the head is never
// flushed, and after an engine reset a pixel that was partly sent is closed with
// one aborted record.
module detection_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        rec_valid,
  output logic        rec_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rec_last,
  output logic        write_idle,

  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        eng_reset_seen,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  // Pointers count records modulo 256 over the 128 entries.
  localparam int PTR_BITS = 8;

  typedef logic [PTR_BITS-1:0] ptr_t;

  function automatic ptr_t to_gray(ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(ptr_t gray);
    ptr_t value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int b = PTR_BITS - 2; b >= 0; b--) begin
      value[b] = value[b+1] ^ gray[b];
    end
    return value;
  endfunction

  // Storage
  // Bit 4 of a record is always zero (the record layout reserves bits 6 to 4),
  // so the macro word carries tlast there and the read side puts the zero back.
  logic        ram_write;
  logic [6:0]  ram_write_addr;
  logic [63:0] ram_write_data;
  logic        ram_read;
  logic [6:0]  ram_read_addr;
  logic [63:0] ram_read_data;

  detection_ram u_ram (
    .wr_clk   (wr_clk),
    .wr_enable(ram_write),
    .wr_addr  (ram_write_addr),
    .wr_data  (ram_write_data),
    .rd_clk   (rd_clk),
    .rd_enable(ram_read),
    .rd_addr  (ram_read_addr),
    .rd_data  (ram_read_data)
  );

  // Crossings
  logic flush_request;
  logic flush_seen;
  logic flush_ack;
  logic flush_ack_seen;
  ptr_t wr_ptr_gray;
  ptr_t wr_ptr_gray_seen;
  ptr_t rd_ptr_gray;
  ptr_t rd_ptr_gray_seen;

  sync_cell u_flush_sync (
    .clk(wr_clk),
    .d  (flush_request),
    .q  (flush_seen)
  );

  sync_cell u_flush_ack_sync (
    .clk(rd_clk),
    .d  (flush_ack),
    .q  (flush_ack_seen)
  );

  sync_cell #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk(rd_clk),
    .d  (wr_ptr_gray),
    .q  (wr_ptr_gray_seen)
  );

  sync_cell #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk(wr_clk),
    .d  (rd_ptr_gray),
    .q  (rd_ptr_gray_seen)
  );

  // Write side
  // The pointers are cleared by the flush and not by wr_rst: the fabric side
  // reads them until it has seen the engine reset, and a jump of several Gray
  // bits would reach it as a false pointer. Both resets start a flush.
  ptr_t wr_ptr;
  ptr_t wr_ptr_next;
  ptr_t rd_ptr_seen;
  ptr_t used_next;
  logic take;
  logic store;
  logic mid_pixel;
  logic mid_pixel_next;
  logic discard;
  logic discard_next;
  logic flushing;

  assign flushing    = flush_seen || flush_ack;
  assign take        = rec_valid && rec_ready;
  assign store       = take && !discard && !wr_rst;
  assign rd_ptr_seen = from_gray(rd_ptr_gray_seen);
  assign wr_ptr_next = flush_seen ? '0 : wr_ptr + ptr_t'(store);
  assign used_next   = wr_ptr_next - rd_ptr_seen;

  always_ff @(posedge wr_clk) begin
    wr_ptr      <= wr_ptr_next;
    wr_ptr_gray <= to_gray(wr_ptr);
    ram_write   <= store;
    if (wr_rst) begin
      flush_ack <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      flush_ack <= flush_seen;
      rec_ready <= !flushing && (discard_next || !used_next[PTR_BITS-1]);
    end
  end

  always_ff @(posedge wr_clk) begin
    ram_write_addr <= wr_ptr[6:0];
    ram_write_data <= {rec_data[63:5], rec_last, rec_data[3:0]};
  end

  // After a fabric reset the rest of the pixel being written is dropped, so the
  // stream restarts at a pixel boundary. A record can still be taken in the
  // first cycle of a flush, because rec_ready is a flop.
  assign mid_pixel_next = take ? !rec_last : mid_pixel;

  always_comb begin
    discard_next = discard && !(take && rec_last);
    if (flush_seen && !flush_ack) begin
      discard_next = discard_next || mid_pixel_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      mid_pixel <= 1'b0;
      discard   <= 1'b0;
    end else begin
      mid_pixel <= mid_pixel_next;
      discard   <= discard_next;
    end
  end

  assign write_idle = !ram_write && !flushing && !discard;

  // Read side
  ptr_t        rd_ptr;
  ptr_t        wr_ptr_seen;
  logic        read_flushing;
  logic        read_pending;
  logic        empty;
  logic        head_take;
  logic        flush_start;
  logic        open_pixel;
  logic        open_pixel_next;
  logic [11:0] open_id;
  logic [11:0] open_id_next;

  assign wr_ptr_seen   = from_gray(wr_ptr_gray_seen);
  assign read_flushing = flush_request || flush_ack_seen;
  assign empty         = wr_ptr_seen == rd_ptr;
  assign ram_read      = !read_flushing && !empty && !read_pending && !out_valid;
  assign ram_read_addr = rd_ptr[6:0];
  assign head_take     = out_valid && out_ready;
  assign flush_start   = eng_reset_seen && !flush_request;

  // The request stays up while either reset lasts and drops once the engine
  // side has answered. The engine side then resumes from entry 0, and reading
  // resumes once its answer has dropped too.
  always_ff @(posedge rd_clk) begin
    if (rd_rst || eng_reset_seen) begin
      flush_request <= 1'b1;
    end else if (flush_ack_seen) begin
      flush_request <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst || read_flushing) begin
      rd_ptr <= '0;
    end else if (ram_read) begin
      rd_ptr <= rd_ptr + ptr_t'(1);
    end
    rd_ptr_gray <= to_gray(rd_ptr);
    if (rd_rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ram_read;
    end
  end

  // Stream position: the last record handed to the slice
  assign open_pixel_next = head_take ? !out_last : open_pixel;
  assign open_id_next    = head_take ? out_data[63:52] : open_id;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      open_pixel <= 1'b0;
    end else begin
      open_pixel <= open_pixel_next;
    end
    open_id <= open_id_next;
  end

  // Head register
  // At the start of an engine-reset flush the head is dropped, or replaced by the
  // aborted record that closes a pixel the stream had started.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      out_valid <= 1'b0;
    end else if (flush_start) begin
      out_valid <= open_pixel_next;
    end else if (head_take) begin
      out_valid <= 1'b0;
    end else if (read_pending && !read_flushing) begin
      out_valid <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (flush_start) begin
      out_data <= {open_id_next, 48'd0, 4'b1000};
      out_last <= 1'b1;
    end else if (read_pending && !read_flushing) begin
      out_data <= {ram_read_data[63:5], 1'b0, ram_read_data[3:0]};
      out_last <= ram_read_data[4];
    end
  end

endmodule

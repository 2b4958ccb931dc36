// Sample port and pixel packer.
// A full register slice takes beats at the port with a registered sample_ready. Behind
// it the head beat opens, fills or aborts a pixel, and samples are packed four to a word
// for the buffer that was allocated at the pixel start. The port keeps its own count of
// the open pixel so that a rate hold closes the port right after the 1,024th sample.
module sample_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [15:0] sample_data,
  input  logic        sample_pixel_start,
  input  logic [11:0] sample_pixel_id,

  input  logic        enable,
  input  logic        rate_hold,
  input  logic        abort_req,
  input  logic [7:0]  free_mask,

  output logic        wr_en,
  output logic [2:0]  wr_buf,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic        pix_start,
  output logic        pix_done,
  output logic        pix_abort,
  output logic [2:0]  pix_buf,
  output logic [11:0] pix_id,
  output logic        pix_saturated,

  output logic        idle,
  output logic [31:0] cnt_pixels,
  output logic [31:0] cnt_aborts,
  output logic [31:0] cnt_dropped_samples
);

  typedef struct packed {
    logic        start;
    logic [11:0] id;
    logic [15:0] data;
  } beat_t;

  // Port slice
  logic  take;
  logic  consume;
  logic  head_valid;
  beat_t head;
  logic  skid_valid;
  beat_t skid;
  logic  skid_valid_next;
  beat_t beat_in;

  assign beat_in = '{start: sample_pixel_start, id: sample_pixel_id, data: sample_data};
  assign take    = sample_valid && sample_ready;

  always_comb begin
    skid_valid_next = 1'b0;
    if (head_valid && !consume) begin
      skid_valid_next = skid_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!head_valid || consume) begin
        head_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || consume) begin
      if (skid_valid) begin
        head <= skid;
      end else if (take) begin
        head <= beat_in;
      end
    end
    if (take && head_valid && !consume) begin
      skid <= beat_in;
    end
  end

  // Port view of the open pixel
  // An abort only closes the port's pixel when no start beat waits in the slice,
  // because a waiting start belongs to a newer pixel than the one aborted.
  logic       port_open;
  logic [9:0] port_count;
  logic       port_open_next;
  logic       start_waiting;

  assign start_waiting = (head_valid && head.start) || (skid_valid && skid.start);

  always_comb begin
    port_open_next = port_open;
    if (take && sample_pixel_start) begin
      port_open_next = 1'b1;
    end else if (abort_req && !start_waiting) begin
      port_open_next = 1'b0;
    end else if (take && port_open && port_count == 10'd1023) begin
      port_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      port_open    <= 1'b0;
      port_count   <= '0;
      sample_ready <= 1'b0;
    end else begin
      port_open <= port_open_next;
      if (take && sample_pixel_start) begin
        port_count <= 10'd1;
      end else if (take && port_open) begin
        port_count <= port_count + 10'd1;
      end
      sample_ready <= enable && !skid_valid_next && (!rate_hold || port_open_next);
    end
  end

  // Buffer allocation
  // free_mask comes from across the strip and is registered here, so it shows our own
  // start of cycle t from cycle t+3 at the latest. The starts of the last three cycles
  // are masked.
  logic       open;
  logic [9:0] count;
  logic [7:0] free_seen;
  logic [7:0] alloc_onehot;
  logic [2:0][7:0] recent;
  logic [7:0] available;
  logic [2:0] alloc_buf;

  assign available = free_seen & ~(recent[0] | recent[1] | recent[2]);

  always_comb begin
    alloc_buf = '0;
    for (int b = 7; b >= 0; b--) begin
      if (available[b]) begin
        alloc_buf = 3'(b);
      end
    end
    alloc_onehot = 8'(1) << alloc_buf;
  end

  // Head beat decision
  logic abort_now;
  logic start_now;
  logic store_now;
  logic drop_now;
  logic last_now;
  logic head_saturated;

  assign abort_now = open && (abort_req || (head_valid && head.start));
  assign start_now = head_valid && head.start && !open && |available;
  assign store_now = head_valid && !head.start && open && !abort_req;
  assign drop_now  = head_valid && !head.start && !open;
  assign last_now  = store_now && count == 10'd1023;
  assign consume   = start_now || store_now || drop_now;

  assign head_saturated = head.data == 16'h8000 || head.data == 16'h7fff;

  // Pixel state
  logic drop_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      open      <= 1'b0;
      count     <= '0;
      wr_en     <= 1'b0;
      pix_start <= 1'b0;
      pix_done  <= 1'b0;
      pix_abort <= 1'b0;
      drop_late <= 1'b0;
      free_seen <= '0;
      recent    <= '0;
    end else begin
      free_seen <= free_mask;
      recent    <= {recent[1:0], start_now ? alloc_onehot : 8'h00};
      if (abort_now || last_now) begin
        open <= 1'b0;
      end else if (start_now) begin
        open <= 1'b1;
      end
      if (start_now) begin
        count <= 10'd1;
      end else if (store_now) begin
        count <= count + 10'd1;
      end
      wr_en     <= store_now && count[1:0] == 2'd3;
      pix_start <= start_now;
      pix_done  <= last_now;
      pix_abort <= abort_now;
      drop_late <= drop_now;
    end
  end

  // Word packing
  // The buffer, ID and flag registers change only at a start, so they also serve as
  // the outputs with pix_abort, pix_done and the last wr_en of a pixel.
  always_ff @(posedge clk) begin
    if (start_now) begin
      wr_buf        <= alloc_buf;
      pix_id        <= head.id;
      pix_saturated <= head_saturated;
      wr_data[15:0] <= head.data;
    end
    if (store_now) begin
      pix_saturated <= pix_saturated || head_saturated;
      for (int lane = 0; lane < 4; lane++) begin
        if (count[1:0] == 2'(lane)) begin
          wr_data[16*lane +: 16] <= head.data;
        end
      end
      if (count[1:0] == 2'd3) begin
        wr_addr <= count[9:2];
      end
    end
  end

  assign pix_buf = wr_buf;

  // Counters
  // Each counter is split into halves, and the carry into the upper half comes from a
  // flag registered a cycle ahead, so no 32-bit carry chain sits in one stage.
  logic [2:0]       count_event;
  logic [2:0][31:0] counter;
  logic [2:0]       low_full;

  assign count_event = {drop_late, pix_abort, pix_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      counter  <= '0;
      low_full <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (count_event[k]) begin
          counter[k][15:0] <= counter[k][15:0] + 16'd1;
          if (low_full[k]) begin
            counter[k][31:16] <= counter[k][31:16] + 16'd1;
          end
          low_full[k] <= counter[k][15:0] == 16'hfffe;
        end
      end
    end
  end

  assign cnt_pixels          = counter[0];
  assign cnt_aborts          = counter[1];
  assign cnt_dropped_samples = counter[2];

  // Idle also needs the port closed, so that a drain check cannot pass in the
  // cycle a start beat is taken.
  assign idle = !open && !head_valid && !skid_valid && !sample_ready && !pix_done && !pix_abort;

  a_reset_order : assert property (@(posedge clk) !rst || port_rst);

endmodule

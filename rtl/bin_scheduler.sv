// Pass scheduler for the zoom groups.
// Every started pixel joins a queue in start order and is marked there when its flag
// event arrives. The oldest flagged pixel moves to the current register, which hands its
// bins to the groups in ascending order and pushes one order entry per pass for finalize,
// or a single empty entry. A buffer is released when its pixel is aborted or empty, or
// when all its passes are assigned and have read their last word.
module bin_scheduler #(
  parameter int GROUPS = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    pix_start,
  input  logic                    pix_done,
  input  logic                    pix_abort,
  input  logic [2:0]              pix_buf,
  input  logic [11:0]             pix_id,
  input  logic                    pix_saturated,

  input  logic                    flag_valid,
  input  logic [2:0]              flag_buf,
  input  logic                    flag_aborted,
  input  logic [63:0]             flag_mask,

  output logic [7:0]              free_mask,

  output logic [GROUPS-1:0]       pass_valid,
  input  logic [GROUPS-1:0]       pass_ready,
  output logic [GROUPS-1:0][2:0]  pass_buf,
  output logic [GROUPS-1:0][5:0]  pass_bin,
  output logic [GROUPS-1:0][11:0] pass_pixel_id,
  output logic [GROUPS-1:0]       pass_saturated,
  input  logic [GROUPS-1:0]       read_done,

  output logic                    ord_valid,
  input  logic                    ord_ready,
  output logic                    ord_empty,
  output logic [1:0]              ord_group,
  output logic                    ord_last,
  output logic [11:0]             ord_pixel_id,
  output logic                    ord_saturated,

  output logic                    idle
);

  localparam int BUFFERS     = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int ORDER_DEPTH = 16;
  localparam int COUNT_BITS  = $clog2(2 * GROUPS + 1);

  // Pixel queue in start order
  // Entries between head and flag have their flag event; entries from flag to tail wait
  // for it. Only the newest pixel can be open in ingress, so pix_done and pix_abort
  // always refer to the entry before the tail.
  logic [4:0]                    queue_head;
  logic [4:0]                    queue_flag;
  logic [4:0]                    queue_tail;
  logic [QUEUE_DEPTH-1:0][2:0]   queue_buf;
  logic [QUEUE_DEPTH-1:0][11:0]  queue_id;
  logic [QUEUE_DEPTH-1:0]        queue_saturated;
  logic [QUEUE_DEPTH-1:0]        queue_empty;
  logic [QUEUE_DEPTH-1:0]        queue_aborted;

  logic [3:0] head_index;
  logic [3:0] flag_index;
  logic [3:0] tail_index;
  logic [3:0] newest_index;
  logic [4:0] queue_count;
  logic       queue_room;
  logic       flag_empty;
  logic       flag_dropped;
  logic       load;

  assign head_index   = queue_head[3:0];
  assign flag_index   = queue_flag[3:0];
  assign tail_index   = queue_tail[3:0];
  assign newest_index = tail_index - 4'd1;
  assign queue_count  = queue_tail - queue_head;
  assign flag_empty   = flag_mask == '0;
  assign flag_dropped = flag_aborted || queue_aborted[flag_index];

  // Buffers stay unavailable while the queue is nearly full. The margin covers the
  // starts that ingress can have in flight before it sees free_mask change.
  assign queue_room = queue_count <= 5'(QUEUE_DEPTH - 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_flag <= '0;
      queue_tail <= '0;
    end else begin
      if (load) begin
        queue_head <= queue_head + 5'd1;
      end
      if (flag_valid) begin
        queue_flag <= queue_flag + 5'd1;
      end
      if (pix_start) begin
        queue_tail <= queue_tail + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pix_start && tail_index == 4'(i)) begin
        queue_buf[i]     <= pix_buf;
        queue_id[i]      <= pix_id;
        queue_aborted[i] <= 1'b0;
      end
      if (pix_done && newest_index == 4'(i)) begin
        queue_saturated[i] <= pix_saturated;
      end
      if (pix_abort && newest_index == 4'(i)) begin
        queue_aborted[i] <= 1'b1;
      end
      if (flag_valid && flag_index == 4'(i)) begin
        queue_empty[i] <= flag_empty;
        if (flag_aborted) begin
          queue_aborted[i] <= 1'b1;
        end
      end
    end
  end

  // Buffer state
  // A buffer is pending from its start until its flag event, and for a pixel with
  // flagged bins until its last pass is assigned.
  logic [BUFFERS-1:0]                 busy;
  logic [BUFFERS-1:0]                 pending;
  logic [BUFFERS-1:0][63:0]           bin_mask;
  logic [BUFFERS-1:0][COUNT_BITS-1:0] pass_count;
  logic [BUFFERS-1:0]                 release_now;
  logic [BUFFERS-1:0]                 busy_next;

  // Current pixel
  logic        current_valid;
  logic [2:0]  current_buf;
  logic [11:0] current_id;
  logic        current_saturated;
  logic        current_empty;
  logic [63:0] current_mask;
  logic        mask_load;

  assign load = !current_valid && queue_head != queue_flag;

  // Lowest flagged bin, prepared ahead of its assignment
  // The search over 64 bins is too deep for one stage with the assignment, so it takes
  // two registered steps: the lowest nonempty group of eight bins, then the lowest bin
  // in that group, which is removed from the mask. A pixel's bins therefore go out at
  // most every third cycle, far faster than the groups can take them.
  logic [7:0] group_any;
  logic [2:0] first_group;
  logic       select;
  logic       group_valid;
  logic [2:0] group_sel;
  logic [7:0] group_bits;
  logic [7:0] group_first;
  logic [2:0] first_bit;
  logic       prepare;
  logic       next_valid;
  logic [5:0] next_bin;
  logic       next_last;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      group_any[j] = |current_mask[8*j +: 8];
    end
    first_group = '0;
    for (int j = 7; j >= 0; j--) begin
      if (group_any[j]) begin
        first_group = 3'(j);
      end
    end
    group_bits = current_mask[8*group_sel +: 8];
    first_bit  = '0;
    for (int k = 0; k < 8; k++) begin
      group_first[k] = group_bits[k] && !(|(group_bits & ((8'd1 << k) - 8'd1)));
      if (group_first[k]) begin
        first_bit = first_bit | 3'(k);
      end
    end
  end

  // With a bin prepared, the mask holds the bins after it
  assign next_last = current_mask == '0;

  // Group choice
  // An idle group comes first, then any group but the one that got the last pass, so
  // that in steady traffic the passes alternate and each starts soon after assignment.
  logic [GROUPS-1:0]      slot_free;
  logic [GROUPS-1:0][1:0] track_valid;
  logic [GROUPS-1:0][1:0][2:0] track_buf;
  logic [1:0]             chosen;
  logic [1:0]             last_group;
  logic                   chosen_found;

  always_comb begin
    slot_free    = pass_ready & ~pass_valid;
    chosen       = '0;
    chosen_found = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (!chosen_found && slot_free[g] && !track_valid[g][0]) begin
        chosen       = 2'(g);
        chosen_found = 1'b1;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (!chosen_found && slot_free[g] && last_group != 2'(g)) begin
        chosen       = 2'(g);
        chosen_found = 1'b1;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (!chosen_found && slot_free[g]) begin
        chosen       = 2'(g);
        chosen_found = 1'b1;
      end
    end
  end

  // Assignment
  logic order_room;
  logic assign_now;
  logic empty_now;
  logic finish;

  assign assign_now = next_valid && chosen_found && order_room;
  assign empty_now  = current_valid && current_empty && order_room;
  assign select     = current_valid && !current_empty && !next_valid && !group_valid && !mask_load;
  assign prepare    = group_valid;
  assign finish     = empty_now || (assign_now && next_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      mask_load     <= 1'b0;
      group_valid   <= 1'b0;
      next_valid    <= 1'b0;
      last_group    <= '0;
    end else begin
      mask_load   <= load;
      group_valid <= select;
      if (prepare) begin
        next_valid <= 1'b1;
      end else if (assign_now) begin
        next_valid <= 1'b0;
      end
      if (load) begin
        current_valid <= !queue_aborted[head_index];
      end else if (finish) begin
        current_valid <= 1'b0;
      end
      if (assign_now) begin
        last_group <= chosen;
      end
    end
  end

  // The mask follows a cycle after the rest of the entry, to keep the queue read and
  // the buffer read in separate stages.
  always_ff @(posedge clk) begin
    if (load) begin
      current_buf       <= queue_buf[head_index];
      current_id        <= queue_id[head_index];
      current_saturated <= queue_saturated[head_index];
      current_empty     <= queue_empty[head_index];
    end
    if (mask_load) begin
      current_mask <= bin_mask[current_buf];
    end else if (prepare) begin
      // One write per group of eight rather than an indexed part-select.
      // The sign-off mutant runs simulate Yosys's netlist of the indexed form
      // and lose the second flagged bin of a group there.
      for (int j = 0; j < 8; j++) begin
        if (group_sel == 3'(j)) begin
          current_mask[8*j +: 8] <= group_bits & ~group_first;
        end
      end
    end
    if (select) begin
      group_sel <= first_group;
    end
    if (prepare) begin
      next_bin <= {group_sel, first_bit};
    end
  end

  // Pass offers
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (assign_now && chosen == 2'(g)) begin
          pass_valid[g] <= 1'b1;
        end else if (pass_ready[g]) begin
          pass_valid[g] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (assign_now && chosen == 2'(g)) begin
        pass_buf[g]       <= current_buf;
        pass_bin[g]       <= next_bin;
        pass_pixel_id[g]  <= current_id;
        pass_saturated[g] <= current_saturated;
      end
    end
  end

  // Buffers of each group's passes, oldest first, until their read_done
  logic [GROUPS-1:0][1:0]      track_valid_next;
  logic [GROUPS-1:0][1:0][2:0] track_buf_next;

  always_comb begin
    track_valid_next = track_valid;
    track_buf_next   = track_buf;
    for (int g = 0; g < GROUPS; g++) begin
      if (read_done[g]) begin
        track_valid_next[g] = {1'b0, track_valid[g][1]};
        track_buf_next[g]   = {track_buf[g][1], track_buf[g][1]};
      end
      if (assign_now && chosen == 2'(g)) begin
        if (track_valid_next[g][0]) begin
          track_valid_next[g][1] = 1'b1;
          track_buf_next[g][1]   = current_buf;
        end else begin
          track_valid_next[g][0] = 1'b1;
          track_buf_next[g][0]   = current_buf;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= '0;
    end else begin
      track_valid <= track_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    track_buf <= track_buf_next;
  end

  // Buffer release
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      release_now[b] = busy[b] && !pending[b] && pass_count[b] == '0;
      busy_next[b]   = (pix_start && pix_buf == 3'(b)) || (busy[b] && !release_now[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= '0;
      pending    <= '0;
      pass_count <= '0;
      free_mask  <= '1;
    end else begin
      busy      <= busy_next;
      free_mask <= ~busy_next & {BUFFERS{queue_room}};
      for (int b = 0; b < BUFFERS; b++) begin
        logic [COUNT_BITS-1:0] count_next;
        if (pix_start && pix_buf == 3'(b)) begin
          pending[b] <= 1'b1;
        end else if (flag_valid && flag_buf == 3'(b)) begin
          pending[b] <= !flag_empty && !flag_dropped;
        end else if (assign_now && next_last && current_buf == 3'(b)) begin
          pending[b] <= 1'b0;
        end
        count_next = pass_count[b];
        if (assign_now && current_buf == 3'(b)) begin
          count_next = count_next + 1'b1;
        end
        for (int g = 0; g < GROUPS; g++) begin
          if (read_done[g] && track_buf[g][0] == 3'(b)) begin
            count_next = count_next - 1'b1;
          end
        end
        pass_count[b] <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flag_valid) begin
      bin_mask[flag_buf] <= flag_mask;
    end
  end

  // Order entries, first-word fall-through with a head register
  typedef struct packed {
    logic        empty;
    logic [1:0]  group;
    logic        last;
    logic [11:0] pixel_id;
    logic        saturated;
  } order_t;

  order_t                      order_in;
  order_t [ORDER_DEPTH-1:0]    order_mem;
  order_t                      order_head;
  logic [4:0]                  order_wptr;
  logic [4:0]                  order_rptr;
  logic                        order_push;
  logic                        order_stored;
  logic                        refill;
  logic                        bypass;
  logic                        load_head;

  assign order_in = '{
    empty:     current_empty,
    group:     current_empty ? 2'd0 : chosen,
    last:      current_empty || next_last,
    pixel_id:  current_id,
    saturated: current_saturated
  };

  assign order_push   = assign_now || empty_now;
  assign order_stored = order_wptr != order_rptr;
  assign refill       = !ord_valid || ord_ready;
  assign bypass       = refill && !order_stored && order_push;
  assign load_head    = refill && order_stored;

  // Room is registered from the fill level a cycle earlier, so it keeps one entry spare
  // for the push that can happen in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      order_wptr <= '0;
      order_rptr <= '0;
      order_room <= 1'b1;
      ord_valid  <= 1'b0;
    end else begin
      order_room <= 5'(order_wptr - order_rptr) < 5'(ORDER_DEPTH - 1);
      if (order_push && !bypass) begin
        order_wptr <= order_wptr + 5'd1;
      end
      if (load_head) begin
        order_rptr <= order_rptr + 5'd1;
      end
      if (refill) begin
        ord_valid <= load_head || bypass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push && !bypass) begin
      order_mem[order_wptr[3:0]] <= order_in;
    end
    if (load_head) begin
      order_head <= order_mem[order_rptr[3:0]];
    end else if (bypass) begin
      order_head <= order_in;
    end
  end

  assign ord_empty     = order_head.empty;
  assign ord_group     = order_head.group;
  assign ord_last      = order_head.last;
  assign ord_pixel_id  = order_head.pixel_id;
  assign ord_saturated = order_head.saturated;

  assign idle = !(|busy) && queue_head == queue_tail && !current_valid && !ord_valid && !order_stored;

  // Interface checks
  a_flag_in_order : assert property (@(posedge clk) disable iff (rst)
    !flag_valid || (queue_flag != queue_tail && flag_buf == queue_buf[flag_index]));
  a_newest_pixel : assert property (@(posedge clk) disable iff (rst)
    !(pix_done || pix_abort) || (queue_flag != queue_tail && pix_buf == queue_buf[newest_index]));
  a_start_free : assert property (@(posedge clk) disable iff (rst)
    !pix_start || (!busy[pix_buf] && queue_count < 5'(QUEUE_DEPTH)));
  a_one_event : assert property (@(posedge clk) disable iff (rst)
    !(pix_start && pix_done) && !(pix_start && pix_abort) && !(pix_done && pix_abort));

  for (genvar g = 0; g < GROUPS; g++) begin : g_check
    a_read_done_known : assert property (@(posedge clk) disable iff (rst)
      !read_done[g] || track_valid[g][0]);
    a_track_room : assert property (@(posedge clk) disable iff (rst)
      !(assign_now && chosen == 2'(g)) || !track_valid[g][1] || read_done[g]);
  end

endmodule

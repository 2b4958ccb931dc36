// AHB-Lite registers, rate sequencer and the fabric ends of the engine channels.
// The address phase is captured in flops and every response comes from flops:
// reads take one wait state, local writes two, and engine requests wait for the
// request channel. Configuration leaves as one bundle after each write to it, and
// again after either reset once the mux runs the requested clock. A rate change
// holds the engine, waits until it has drained, moves select_sr, waits for the
// mux to report the new clock, then clears ENABLE and releases the hold.
module ahb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        arst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  // htrans[0] only tells SEQ from NONSEQ, and BUSY from IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Engine and mux state from other domains
  input  logic        eng_reset_seen,
  input  logic        fab_reset_echo,
  input  logic        selected_sr,
  input  logic        drained,
  output logic        select_sr,
  output logic        rate_hold_request,

  // Configuration bundle
  output logic        bundle_toggle,
  output logic        bundle_enable,
  output logic [20:0] bundle_threshold,
  output logic [6:0]  bundle_bin_cap,
  input  logic        bundle_ack,

  // Requests
  output logic        request_toggle,
  output logic [1:0]  request_kind,
  output logic [7:0]  request_addr,
  output logic [33:0] request_data,
  input  logic        request_ack,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4346_4654;

  localparam logic [1:0] REQUEST_TABLE   = 2'd0;
  localparam logic [1:0] REQUEST_COARSE  = 2'd1;
  localparam logic [1:0] REQUEST_COUNTER = 2'd2;
  localparam logic [1:0] REQUEST_ABORT   = 2'd3;

  // Synchronizers
  logic selected_seen;
  logic drained_seen;
  logic bundle_ack_seen;
  logic request_ack_seen;

  sync_cell u_selected_sync (
    .clk(clk),
    .d  (selected_sr),
    .q  (selected_seen)
  );

  sync_cell u_drained_sync (
    .clk(clk),
    .d  (drained),
    .q  (drained_seen)
  );

  sync_cell u_bundle_ack_sync (
    .clk(clk),
    .d  (bundle_ack),
    .q  (bundle_ack_seen)
  );

  sync_cell u_request_ack_sync (
    .clk(clk),
    .d  (request_ack),
    .q  (request_ack_seen)
  );

  // Address phase
  logic        accept;
  logic        transfer_write;
  logic [15:0] transfer_addr;
  logic [2:0]  transfer_size;
  logic [20:0] write_data;

  assign accept = hsel && htrans[1] && hready;

  always_ff @(posedge clk) begin
    if (accept) begin
      transfer_write <= hwrite;
      transfer_addr  <= haddr;
      transfer_size  <= hsize;
    end
  end

  // Transfers in the reset tail
  // fab_rst falls two edges after rst_fab_n rises, but the manager can start a
  // transfer on the first. hreadyout is therefore set by rst_fab_n itself, as
  // AHB wants during reset, and an address phase taken while fab_rst is still
  // high waits in reset_pending, with hreadyout low, until the registers leave
  // reset. On an idle bus both inputs equal the reset values, so the release of
  // rst_fab_n needs no timing to clk_fab. Both flops stay out of the scan chains.
  logic reset_pending;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_pending <= 1'b0;
    end else if (rst) begin
      reset_pending <= reset_pending || accept;
    end else begin
      reset_pending <= 1'b0;
    end
  end

  // Decode
  logic is_word;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_threshold;
  logic is_bin_cap;
  logic is_counter;
  logic is_coarse;
  logic is_table;
  logic is_sin;
  logic in_map;
  logic engine_read;
  logic engine_write;

  assign is_word      = transfer_size == 3'd2 && transfer_addr[1:0] == 2'b00;
  assign is_id        = transfer_addr[15:2] == 14'd0;
  assign is_ctrl      = transfer_addr[15:2] == 14'd1;
  assign is_status    = transfer_addr[15:2] == 14'd2;
  assign is_threshold = transfer_addr[15:2] == 14'd3;
  assign is_bin_cap   = transfer_addr[15:2] == 14'd4;
  assign is_counter   = transfer_addr[15:5] == 11'd1 && transfer_addr[4:2] <= 3'd4;
  assign is_coarse    = transfer_addr[15:8] == 8'h01;
  assign is_table     = transfer_addr[15:11] == 5'b00010;
  assign is_sin       = is_table && transfer_addr[2];

  assign in_map = is_word && (is_id || is_ctrl || is_status || is_threshold || is_bin_cap
                              || is_counter || is_coarse || is_table);

  assign engine_read  = is_counter || is_coarse;
  assign engine_write = is_sin || (is_ctrl && write_data[8]);

  // Bus state
  // The state after BUS_DONE or BUS_ERROR_LAST is BUS_DECODE when the next
  // address phase is accepted on that edge.
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_WRITE,
    BUS_ENGINE,
    BUS_DONE,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  bus_state_t  bus_state;
  bus_state_t  bus_next;
  logic        issue;
  logic        request_done;
  logic [31:0] read_data;
  logic [31:0] read_next;

  // Register file, declared ahead of the read mux
  logic        enable;
  logic        rate;
  logic [20:0] threshold;
  logic [6:0]  bin_cap;
  logic [16:0] cos_staged;
  logic        switching;
  logic        bundle_pending;
  logic        bundle_busy;

  assign request_done = request_ack_seen == request_toggle;
  assign bundle_busy  = bundle_ack_seen != bundle_toggle;

  always_comb begin
    read_data = '0;
    if (is_id) begin
      read_data = BLOCK_ID;
    end else if (is_ctrl) begin
      read_data = {30'd0, rate, enable};
    end else if (is_status) begin
      read_data = {28'd0, bundle_pending || bundle_busy, eng_reset_seen,
                   switching || rate != select_sr, selected_seen};
    end else if (is_threshold) begin
      read_data = {11'd0, threshold};
    end else if (is_bin_cap) begin
      read_data = {25'd0, bin_cap};
    end
  end

  always_comb begin
    bus_next  = BUS_IDLE;
    issue     = 1'b0;
    read_next = '0;
    case (bus_state)
      BUS_DECODE: begin
        if (!in_map) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (transfer_write) begin
          bus_next = BUS_WRITE;
        end else if (!engine_read) begin
          bus_next  = BUS_DONE;
          read_next = read_data;
        end else if (eng_reset_seen) begin
          bus_next = BUS_ERROR_FIRST;
        end else begin
          bus_next = BUS_ENGINE;
          issue    = 1'b1;
        end
      end
      BUS_WRITE: begin
        if (!engine_write) begin
          bus_next = BUS_DONE;
        end else if (eng_reset_seen) begin
          bus_next = BUS_ERROR_FIRST;
        end else begin
          bus_next = BUS_ENGINE;
          issue    = 1'b1;
        end
      end
      BUS_ENGINE: begin
        if (eng_reset_seen || (request_done && response_error)) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (request_done) begin
          bus_next  = BUS_DONE;
          read_next = transfer_write ? '0 : response_data;
        end else begin
          bus_next = BUS_ENGINE;
        end
      end
      BUS_ERROR_FIRST: begin
        bus_next = BUS_ERROR_LAST;
      end
      default: begin
        bus_next = BUS_IDLE;
      end
    endcase
    if (accept || reset_pending) begin
      bus_next = BUS_DECODE;
    end
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      hreadyout <= 1'b1;
    end else if (rst) begin
      hreadyout <= !(accept || reset_pending);
    end else begin
      hreadyout <= bus_next == BUS_IDLE || bus_next == BUS_DONE || bus_next == BUS_ERROR_LAST;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_state <= BUS_IDLE;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      bus_state <= bus_next;
      hresp     <= bus_next == BUS_ERROR_FIRST || bus_next == BUS_ERROR_LAST;
      hrdata    <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_state == BUS_DECODE) begin
      write_data <= hwdata[20:0];
    end
  end

  // Request channel
  // Both ends restart at toggle level zero while either side is in reset. Each
  // end clears its toggle only once it knows that the other end is in reset
  // too, because a cleared toggle that arrived first would look like a request
  // or an answer. On a fabric reset, fab_reset_echo shows that the engine end
  // has seen it.
  logic channel_clear;

  assign channel_clear = eng_reset_seen || (rst && fab_reset_echo);

  always_ff @(posedge clk) begin
    if (channel_clear) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_addr <= is_table ? transfer_addr[10:3] : {2'b00, transfer_addr[7:2]};
      request_data <= {write_data[16:0], cos_staged};
      if (is_counter) begin
        request_kind <= REQUEST_COUNTER;
      end else if (is_coarse) begin
        request_kind <= REQUEST_COARSE;
      end else if (is_sin) begin
        request_kind <= REQUEST_TABLE;
      end else begin
        request_kind <= REQUEST_ABORT;
      end
    end
  end

  // Rate sequencer
  // After a fabric reset it starts in RATE_CLEAR, so the engine stays held until
  // the reset bundle (ENABLE low) has arrived. A new change waits until the drain
  // report of the last one has dropped.
  typedef enum logic [1:0] {
    RATE_IDLE,
    RATE_HOLD,
    RATE_SWITCH,
    RATE_CLEAR
  } rate_state_t;

  rate_state_t rate_state;
  logic        switch_done;
  logic        reset_tail;

  assign switch_done = rate_state == RATE_SWITCH && selected_seen == select_sr;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_state        <= RATE_CLEAR;
      rate_hold_request <= 1'b1;
      switching         <= 1'b0;
    end else begin
      case (rate_state)
        RATE_IDLE: begin
          if (rate != select_sr && !drained_seen) begin
            rate_state        <= RATE_HOLD;
            rate_hold_request <= 1'b1;
            switching         <= 1'b1;
          end
        end
        RATE_HOLD: begin
          if (drained_seen || eng_reset_seen) begin
            rate_state <= RATE_SWITCH;
          end
        end
        RATE_SWITCH: begin
          if (switch_done) begin
            rate_state <= RATE_CLEAR;
          end
        end
        default: begin
          if (!bundle_pending && !bundle_busy) begin
            rate_state        <= RATE_IDLE;
            rate_hold_request <= 1'b0;
            switching         <= 1'b0;
          end
        end
      endcase
    end
  end

  // select_sr keeps its value through a fabric reset, so that reset never
  // switches the clock, except while the engine reset is seen as well: the mux
  // is on clk_lr then anyway, and both domains come back in long range. At the
  // release CTRL.RATE and select_sr take the reported selection.
  always_ff @(posedge clk) begin
    reset_tail <= rst;
    if (rst) begin
      if (eng_reset_seen) begin
        select_sr <= 1'b0;
      end
    end else if (reset_tail) begin
      select_sr <= selected_seen;
    end else if (rate_state == RATE_HOLD && (drained_seen || eng_reset_seen)) begin
      select_sr <= rate;
    end
  end

  // Restore after an engine reset
  // The bundle waits until the mux has been seen on clk_lr and then back on the
  // selected clock, so sample_ready cannot rise on the wrong clock.
  logic restore;
  logic restore_lr_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      restore         <= 1'b0;
      restore_lr_seen <= 1'b0;
    end else begin
      if (eng_reset_seen) begin
        restore <= 1'b1;
      end else if (restore_lr_seen && selected_seen == select_sr) begin
        restore <= 1'b0;
      end
      if (!restore && !eng_reset_seen) begin
        restore_lr_seen <= 1'b0;
      end else if (!selected_seen) begin
        restore_lr_seen <= 1'b1;
      end
    end
  end

  // Registers
  logic write_now;
  logic config_write;

  assign write_now    = bus_state == BUS_WRITE;
  assign config_write = write_now && (is_ctrl || is_threshold || is_bin_cap);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable    <= 1'b0;
      threshold <= 21'h400;
      bin_cap   <= 7'd64;
    end else begin
      if (switch_done) begin
        enable <= 1'b0;
      end else if (write_now && is_ctrl) begin
        enable <= write_data[0];
      end
      if (write_now && is_threshold) begin
        threshold <= write_data[20:0];
      end
      if (write_now && is_bin_cap) begin
        bin_cap <= write_data[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_tail && !rst) begin
      rate <= selected_seen;
    end else if (write_now && is_ctrl) begin
      rate <= write_data[1];
    end
    if (write_now && is_table && !is_sin) begin
      cos_staged <= write_data[16:0];
    end
  end

  // Configuration bundle
  logic bundle_send;

  assign bundle_send = bundle_pending && !bundle_busy && !eng_reset_seen && !restore;

  always_ff @(posedge clk) begin
    if (rst || eng_reset_seen) begin
      bundle_pending <= 1'b1;
    end else if (config_write || switch_done) begin
      bundle_pending <= 1'b1;
    end else if (bundle_send) begin
      bundle_pending <= 1'b0;
    end
    if (channel_clear) begin
      bundle_toggle <= 1'b0;
    end else if (bundle_send) begin
      bundle_toggle <= !bundle_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (bundle_send) begin
      bundle_enable    <= enable;
      bundle_threshold <= threshold;
      bundle_bin_cap   <= bin_cap;
    end
  end

endmodule

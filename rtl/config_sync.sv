// Engine ends of the control channels from clk_fab.
// The configuration bundle and the request channel are toggle handshakes: a new
// toggle level from the fabric side means its payload is stable and may be taken.
// Requests are served one at a time and answered with a toggle, an error bit and
// 32 bits of data that stay stable until the next request. Both channels restart
// from toggle level zero on either reset, at both ends, and each end clears its
// toggle only once it knows the other end is in reset (on an engine reset, the
// fabric end's view of it comes back as eng_reset_echo).
module config_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        fab_reset_seen,
  input  logic        eng_reset_echo,

  // Configuration bundle
  input  logic        bundle_toggle,
  input  logic        bundle_enable,
  input  logic [20:0] bundle_threshold,
  input  logic [6:0]  bundle_bin_cap,
  output logic        bundle_ack,
  output logic        cfg_enable,
  output logic [20:0] cfg_threshold,
  output logic [6:0]  cfg_bin_cap,

  // Rate change
  input  logic        rate_hold_request,
  output logic        rate_hold,
  input  logic        engine_idle,
  input  logic        table_idle,
  output logic        drained,

  // Requests
  input  logic        request_toggle,
  input  logic [1:0]  request_kind,
  input  logic [7:0]  request_addr,
  input  logic [33:0] request_data,
  output logic        request_ack,
  output logic        response_error,
  output logic [31:0] response_data,

  output logic        tbl_wr_valid,
  output logic [7:0]  tbl_wr_addr,
  output logic [33:0] tbl_wr_data,
  output logic        crd_req,
  output logic [5:0]  crd_addr,
  input  logic        crd_ack,
  input  logic [20:0] crd_data,
  output logic        abort_req,

  input  logic [31:0] cnt_pixels,
  input  logic [31:0] cnt_aborts,
  input  logic [31:0] cnt_dropped_samples,
  input  logic [31:0] cnt_dropped_bins,
  input  logic [31:0] cnt_records
);

  localparam logic [1:0] REQUEST_TABLE   = 2'd0;
  localparam logic [1:0] REQUEST_COARSE  = 2'd1;
  localparam logic [1:0] REQUEST_COUNTER = 2'd2;
  localparam logic [1:0] REQUEST_ABORT   = 2'd3;

  logic channel_rst;
  logic channel_clear;

  assign channel_rst   = rst || fab_reset_seen;
  assign channel_clear = fab_reset_seen || (rst && eng_reset_echo);

  // Configuration bundle
  logic bundle_seen;

  sync_cell u_bundle_sync (
    .clk(clk),
    .d  (bundle_toggle),
    .q  (bundle_seen)
  );

  always_ff @(posedge clk) begin
    if (channel_clear) begin
      bundle_ack <= 1'b0;
    end else if (!channel_rst && bundle_seen != bundle_ack) begin
      bundle_ack <= bundle_seen;
    end
    if (channel_rst) begin
      cfg_enable    <= 1'b0;
      cfg_threshold <= 21'h400;
      cfg_bin_cap   <= 7'd64;
    end else if (bundle_seen != bundle_ack) begin
      cfg_enable    <= bundle_enable;
      cfg_threshold <= bundle_threshold;
      cfg_bin_cap   <= bundle_bin_cap;
    end
  end

  // Rate hold and drain report
  sync_cell u_hold_sync (
    .clk(clk),
    .d  (rate_hold_request),
    .q  (rate_hold)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= rate_hold && engine_idle;
    end
  end

  // Requests
  logic request_seen;
  logic request_new;
  logic table_allowed;
  logic coarse_wait;
  logic coarse_done;

  sync_cell u_request_sync (
    .clk(clk),
    .d  (request_toggle),
    .q  (request_seen)
  );

  assign request_new   = request_seen != request_ack && !coarse_wait;
  assign table_allowed = engine_idle && table_idle && !cfg_enable;
  assign coarse_done   = coarse_wait && crd_ack;

  // crd_req is a one-cycle request that coarse_power answers with a one-cycle
  // crd_ack, a few cycles later.
  always_ff @(posedge clk) begin
    if (channel_clear) begin
      request_ack <= 1'b0;
    end else if (!channel_rst && (coarse_done || (request_new && request_kind != REQUEST_COARSE))) begin
      request_ack <= request_seen;
    end
    if (channel_rst) begin
      tbl_wr_valid <= 1'b0;
      crd_req      <= 1'b0;
      coarse_wait  <= 1'b0;
      abort_req    <= 1'b0;
    end else begin
      tbl_wr_valid <= request_new && request_kind == REQUEST_TABLE && table_allowed;
      crd_req      <= request_new && request_kind == REQUEST_COARSE;
      abort_req    <= request_new && request_kind == REQUEST_ABORT;
      if (coarse_done) begin
        coarse_wait <= 1'b0;
      end else if (request_new && request_kind == REQUEST_COARSE) begin
        coarse_wait <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      response_error <= request_kind == REQUEST_TABLE && !table_allowed;
      tbl_wr_addr    <= request_addr;
      tbl_wr_data    <= request_data;
      crd_addr       <= request_addr[5:0];
    end
    if (request_new && request_kind == REQUEST_COUNTER) begin
      case (request_addr[2:0])
        3'd0:    response_data <= cnt_pixels;
        3'd1:    response_data <= cnt_aborts;
        3'd2:    response_data <= cnt_dropped_samples;
        3'd3:    response_data <= cnt_dropped_bins;
        default: response_data <= cnt_records;
      endcase
    end else if (coarse_done) begin
      response_data <= {11'd0, crd_data};
    end
  end

endmodule

// Courser-FFT range engine, one flat hardened level.
module courser_fft #(
  parameter int LANE_GROUPS = 2
) (
  input  logic        clk_lr,
  input  logic        clk_sr,
  input  logic        clk_fab,
  input  logic        clk_scan,
  input  logic        rst_eng_n,
  input  logic        rst_fab_n,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [15:0] sample_data,
  input  logic        sample_pixel_start,
  input  logic [11:0] sample_pixel_id,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,

  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched after placement, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int G = LANE_GROUPS;

  // Clocks and resets
  logic clk_eng;
  logic eng_port_rst;
  logic eng_rst;
  logic fab_rst;

  // Configuration and commands in clk_eng
  logic        cfg_enable;
  logic [20:0] cfg_threshold;
  logic [6:0]  cfg_bin_cap;
  logic        rate_hold;
  logic        abort_req;
  logic        engine_idle;
  logic        table_idle;

  logic        tbl_wr_valid;
  logic [7:0]  tbl_wr_addr;
  logic [33:0] tbl_wr_data;

  logic        crd_req;
  logic [5:0]  crd_addr;
  logic        crd_ack;
  logic [20:0] crd_data;

  logic [31:0] cnt_pixels;
  logic [31:0] cnt_aborts;
  logic [31:0] cnt_dropped_samples;
  logic [31:0] cnt_dropped_bins;
  logic [31:0] cnt_records;

  // Ingress to buffers, FFT and scheduler
  logic        wr_en;
  logic [2:0]  wr_buf;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        pix_start;
  logic        pix_done;
  logic        pix_abort;
  logic [2:0]  pix_buf;
  logic [11:0] pix_id;
  logic        pix_saturated;
  logic [7:0]  free_mask;
  logic        ingress_idle;

  // FFT reads of the buffers
  logic        fft_rd_en;
  logic [2:0]  fft_rd_buf;
  logic [7:0]  fft_rd_addr;
  logic        fft_rd_ack;
  logic [63:0] fft_rd_data;
  logic        fft_idle;

  // FFT bins to the power accumulator
  logic        fft_out_valid;
  logic [5:0]  fft_out_bin;
  logic [17:0] fft_out_re;
  logic [17:0] fft_out_im;
  logic        fft_out_first;
  logic        fft_out_last;
  logic [2:0]  fft_out_buf;
  logic        fft_out_aborted;

  // Flags to the scheduler
  logic        flag_valid;
  logic [2:0]  flag_buf;
  logic        flag_aborted;
  logic [63:0] flag_mask;
  logic        power_idle;

  // Passes, reads and results of the zoom groups
  logic [G-1:0]       pass_valid;
  logic [G-1:0]       pass_ready;
  logic [G-1:0][2:0]  pass_buf;
  logic [G-1:0][5:0]  pass_bin;
  logic [G-1:0][11:0] pass_pixel_id;
  logic [G-1:0]       pass_saturated;
  logic [G-1:0]       read_done;
  logic [G-1:0]       group_busy;

  logic [G-1:0]       grp_rd_en;
  logic [G-1:0][2:0]  grp_rd_buf;
  logic [G-1:0][7:0]  grp_rd_addr;
  logic [G-1:0][63:0] grp_rd_data;

  logic [G-1:0]       coef_req;
  logic [G-1:0][7:0]  coef_addr;
  logic [G-1:0]       coef_gnt;
  logic [33:0]        coef_data;
  logic [G-1:0]       coef_valid;

  logic [G-1:0]        res_valid;
  logic [G-1:0]        res_ready;
  logic [2:0]          res_index;
  logic [G-1:0][11:0]  res_pixel_id;
  logic [G-1:0][5:0]   res_bin;
  logic [G-1:0]        res_saturated;
  logic [G-1:0][31:0]  res_s1;
  logic [G-1:0][31:0]  res_s2;
  logic [G-1:0][17:0]  res_cos;
  logic [G-1:0][17:0]  res_sin;

  // Record order to finalize: one entry per pass, or one per empty pixel
  logic        ord_valid;
  logic        ord_ready;
  logic        ord_empty;
  logic [1:0]  ord_group;
  logic        ord_last;
  logic [11:0] ord_pixel_id;
  logic        ord_saturated;
  logic        sched_idle;
  logic        finalize_idle;

  // Records into the FIFO
  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        fifo_write_idle;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Clocks
  logic clk_fab_root;
  logic select_sr;
  logic selected_sr;

  clock_mux u_clock_mux (
    .clk_lr      (clk_lr),
    .clk_sr      (clk_sr),
    .clk_scan    (clk_scan),
    .clk_fab     (clk_fab),
    .test_mode   (test_mode),
    .rst_eng_n   (rst_eng_n),
    .select_sr   (select_sr),
    .clk_eng     (clk_eng),
    .clk_fab_root(clk_fab_root),
    .selected_sr (selected_sr)
  );

  // Fabric reset
  reset_sync u_fab_reset (
    .clk   (clk_fab_root),
    .arst_n(rst_fab_n),
    .rst   (fab_rst)
  );

  // Engine reset
  // Assertion is synchronous too, because the sample source is not reset with
  // the engine: eng_port_rst clears sample_ready on an edge of the selected
  // clock, and eng_rst follows one edge later and falls with eng_port_rst.
  logic eng_reset_sync;

  sync_cell u_eng_reset_sync (
    .clk(clk_eng),
    .d  (~rst_eng_n),
    .q  (eng_reset_sync)
  );

  always_ff @(posedge clk_eng) begin
    eng_port_rst <= eng_reset_sync;
    eng_rst      <= eng_reset_sync && eng_port_rst;
  end

  // Each reset as seen by the other domain
  logic eng_reset_seen;
  logic fab_reset_seen;

  sync_cell u_eng_reset_seen (
    .clk(clk_fab_root),
    .d  (eng_rst),
    .q  (eng_reset_seen)
  );

  sync_cell u_fab_reset_seen (
    .clk(clk_eng),
    .d  (fab_rst),
    .q  (fab_reset_seen)
  );

  // Each view returned to its own domain, so a channel end knows the far end
  // has taken the reset before it clears its toggle
  logic eng_reset_echo;
  logic fab_reset_echo;

  sync_cell u_eng_reset_echo (
    .clk(clk_eng),
    .d  (eng_reset_seen),
    .q  (eng_reset_echo)
  );

  sync_cell u_fab_reset_echo (
    .clk(clk_fab_root),
    .d  (fab_reset_seen),
    .q  (fab_reset_echo)
  );

  // Control channels between clk_fab and clk_eng
  logic        bundle_toggle;
  logic        bundle_enable;
  logic [20:0] bundle_threshold;
  logic [6:0]  bundle_bin_cap;
  logic        bundle_ack;
  logic        rate_hold_request;
  logic        drained;
  logic        request_toggle;
  logic [1:0]  request_kind;
  logic [7:0]  request_addr;
  logic [33:0] request_data;
  logic        request_ack;
  logic        response_error;
  logic [31:0] response_data;

  ahb_regs u_ahb_regs (
    .clk              (clk_fab_root),
    .rst              (fab_rst),
    .arst_n           (rst_fab_n),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hresp            (ahb_hresp),
    .hrdata           (ahb_hrdata),
    .eng_reset_seen   (eng_reset_seen),
    .fab_reset_echo   (fab_reset_echo),
    .selected_sr      (selected_sr),
    .drained          (drained),
    .select_sr        (select_sr),
    .rate_hold_request(rate_hold_request),
    .bundle_toggle    (bundle_toggle),
    .bundle_enable    (bundle_enable),
    .bundle_threshold (bundle_threshold),
    .bundle_bin_cap   (bundle_bin_cap),
    .bundle_ack       (bundle_ack),
    .request_toggle   (request_toggle),
    .request_kind     (request_kind),
    .request_addr     (request_addr),
    .request_data     (request_data),
    .request_ack      (request_ack),
    .response_error   (response_error),
    .response_data    (response_data)
  );

  config_sync u_config_sync (
    .clk                (clk_eng),
    .rst                (eng_rst),
    .fab_reset_seen     (fab_reset_seen),
    .eng_reset_echo     (eng_reset_echo),
    .bundle_toggle      (bundle_toggle),
    .bundle_enable      (bundle_enable),
    .bundle_threshold   (bundle_threshold),
    .bundle_bin_cap     (bundle_bin_cap),
    .bundle_ack         (bundle_ack),
    .cfg_enable         (cfg_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_bin_cap        (cfg_bin_cap),
    .rate_hold_request  (rate_hold_request),
    .rate_hold          (rate_hold),
    .engine_idle        (engine_idle),
    .table_idle         (table_idle),
    .drained            (drained),
    .request_toggle     (request_toggle),
    .request_kind       (request_kind),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .request_ack        (request_ack),
    .response_error     (response_error),
    .response_data      (response_data),
    .tbl_wr_valid       (tbl_wr_valid),
    .tbl_wr_addr        (tbl_wr_addr),
    .tbl_wr_data        (tbl_wr_data),
    .crd_req            (crd_req),
    .crd_addr           (crd_addr),
    .crd_ack            (crd_ack),
    .crd_data           (crd_data),
    .abort_req          (abort_req),
    .cnt_pixels         (cnt_pixels),
    .cnt_aborts         (cnt_aborts),
    .cnt_dropped_samples(cnt_dropped_samples),
    .cnt_dropped_bins   (cnt_dropped_bins),
    .cnt_records        (cnt_records)
  );

  // Detection FIFO and stream port
  logic        head_valid;
  logic        head_ready;
  logic [63:0] head_data;
  logic        head_last;

  detection_fifo u_fifo (
    .wr_clk        (clk_eng),
    .wr_rst        (eng_rst),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .write_idle    (fifo_write_idle),
    .rd_clk        (clk_fab_root),
    .rd_rst        (fab_rst),
    .eng_reset_seen(eng_reset_seen),
    .out_valid     (head_valid),
    .out_ready     (head_ready),
    .out_data      (head_data),
    .out_last      (head_last)
  );

  stream_out u_stream (
    .clk          (clk_fab_root),
    .rst          (fab_rst),
    .arst_n       (rst_fab_n),
    .in_valid     (head_valid),
    .in_ready     (head_ready),
    .in_data      (head_data),
    .in_last      (head_last),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast)
  );

  // Engine
  sample_ingress u_ingress (
    .clk                (clk_eng),
    .rst                (eng_rst),
    .port_rst           (eng_port_rst),
    .sample_valid       (sample_valid),
    .sample_ready       (sample_ready),
    .sample_data        (sample_data),
    .sample_pixel_start (sample_pixel_start),
    .sample_pixel_id    (sample_pixel_id),
    .enable             (cfg_enable),
    .rate_hold          (rate_hold),
    .abort_req          (abort_req),
    .free_mask          (free_mask),
    .wr_en              (wr_en),
    .wr_buf             (wr_buf),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .pix_start          (pix_start),
    .pix_done           (pix_done),
    .pix_abort          (pix_abort),
    .pix_buf            (pix_buf),
    .pix_id             (pix_id),
    .pix_saturated      (pix_saturated),
    .idle               (ingress_idle),
    .cnt_pixels         (cnt_pixels),
    .cnt_aborts         (cnt_aborts),
    .cnt_dropped_samples(cnt_dropped_samples)
  );

  pixel_buffers #(.GROUPS(G)) u_buffers (
    .clk         (clk_eng),
    .rst         (eng_rst),
    .wr_en       (wr_en),
    .wr_buf      (wr_buf),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .fft_rd_en   (fft_rd_en),
    .fft_rd_buf  (fft_rd_buf),
    .fft_rd_addr (fft_rd_addr),
    .fft_rd_ack  (fft_rd_ack),
    .fft_rd_data (fft_rd_data),
    .grp_rd_en   (grp_rd_en),
    .grp_rd_buf  (grp_rd_buf),
    .grp_rd_addr (grp_rd_addr),
    .grp_rd_data (grp_rd_data)
  );

  coarse_fft u_coarse_fft (
    .clk        (clk_eng),
    .rst        (eng_rst),
    .scan_en    (scan_en),
    .pix_start  (pix_start),
    .pix_done   (pix_done),
    .pix_abort  (pix_abort),
    .pix_buf    (pix_buf),
    .wr_en      (wr_en),
    .wr_buf     (wr_buf),
    .wr_addr    (wr_addr),
    .rd_en      (fft_rd_en),
    .rd_buf     (fft_rd_buf),
    .rd_addr    (fft_rd_addr),
    .rd_ack     (fft_rd_ack),
    .rd_data    (fft_rd_data),
    .out_valid  (fft_out_valid),
    .out_bin    (fft_out_bin),
    .out_re     (fft_out_re),
    .out_im     (fft_out_im),
    .out_first  (fft_out_first),
    .out_last   (fft_out_last),
    .out_buf    (fft_out_buf),
    .out_aborted(fft_out_aborted),
    .idle       (fft_idle)
  );

  coarse_power u_coarse_power (
    .clk          (clk_eng),
    .rst          (eng_rst),
    .in_valid     (fft_out_valid),
    .in_bin       (fft_out_bin),
    .in_re        (fft_out_re),
    .in_im        (fft_out_im),
    .in_first     (fft_out_first),
    .in_last      (fft_out_last),
    .in_buf       (fft_out_buf),
    .in_aborted   (fft_out_aborted),
    .threshold    (cfg_threshold),
    .bin_cap      (cfg_bin_cap),
    .flag_valid   (flag_valid),
    .flag_buf     (flag_buf),
    .flag_aborted (flag_aborted),
    .flag_mask    (flag_mask),
    .crd_req      (crd_req),
    .crd_addr     (crd_addr),
    .crd_ack      (crd_ack),
    .crd_data     (crd_data),
    .cnt_dropped_bins(cnt_dropped_bins),
    .idle         (power_idle)
  );

  bin_scheduler #(.GROUPS(G)) u_scheduler (
    .clk            (clk_eng),
    .rst            (eng_rst),
    .pix_start      (pix_start),
    .pix_done       (pix_done),
    .pix_abort      (pix_abort),
    .pix_buf        (pix_buf),
    .pix_id         (pix_id),
    .pix_saturated  (pix_saturated),
    .flag_valid     (flag_valid),
    .flag_buf       (flag_buf),
    .flag_aborted   (flag_aborted),
    .flag_mask      (flag_mask),
    .free_mask      (free_mask),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_buf       (pass_buf),
    .pass_bin       (pass_bin),
    .pass_pixel_id  (pass_pixel_id),
    .pass_saturated (pass_saturated),
    .read_done      (read_done),
    .ord_valid      (ord_valid),
    .ord_ready      (ord_ready),
    .ord_empty      (ord_empty),
    .ord_group      (ord_group),
    .ord_last       (ord_last),
    .ord_pixel_id   (ord_pixel_id),
    .ord_saturated  (ord_saturated),
    .idle           (sched_idle)
  );

  for (genvar g = 0; g < G; g++) begin : g_group
    zoom_group #(.GROUP(g)) u_group (
      .clk            (clk_eng),
      .rst            (eng_rst),
      .scan_en        (scan_en),
      .pass_valid     (pass_valid[g]),
      .pass_ready     (pass_ready[g]),
      .pass_buf       (pass_buf[g]),
      .pass_bin       (pass_bin[g]),
      .pass_pixel_id  (pass_pixel_id[g]),
      .pass_saturated (pass_saturated[g]),
      .rd_en          (grp_rd_en[g]),
      .rd_buf         (grp_rd_buf[g]),
      .rd_addr        (grp_rd_addr[g]),
      .rd_data        (grp_rd_data[g]),
      .read_done      (read_done[g]),
      .coef_req       (coef_req[g]),
      .coef_addr      (coef_addr[g]),
      .coef_gnt       (coef_gnt[g]),
      .coef_valid     (coef_valid[g]),
      .coef_data      (coef_data),
      .res_valid      (res_valid[g]),
      .res_ready      (res_ready[g]),
      .res_index      (res_index),
      .res_pixel_id   (res_pixel_id[g]),
      .res_bin        (res_bin[g]),
      .res_saturated  (res_saturated[g]),
      .res_s1         (res_s1[g]),
      .res_s2         (res_s2[g]),
      .res_cos        (res_cos[g]),
      .res_sin        (res_sin[g]),
      .busy           (group_busy[g])
    );
  end

  twiddle_table #(.GROUPS(G)) u_twiddle (
    .clk          (clk_eng),
    .rst          (eng_rst),
    .wr_valid     (tbl_wr_valid),
    .wr_addr      (tbl_wr_addr),
    .wr_data      (tbl_wr_data),
    .rd_req       (coef_req),
    .rd_addr      (coef_addr),
    .rd_gnt       (coef_gnt),
    .rd_valid     (coef_valid),
    .rd_data      (coef_data),
    .idle         (table_idle)
  );

  finalize #(.GROUPS(G)) u_finalize (
    .clk           (clk_eng),
    .rst           (eng_rst),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .ord_empty     (ord_empty),
    .ord_group     (ord_group),
    .ord_last      (ord_last),
    .ord_pixel_id  (ord_pixel_id),
    .ord_saturated (ord_saturated),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_index     (res_index),
    .res_pixel_id  (res_pixel_id),
    .res_bin       (res_bin),
    .res_saturated (res_saturated),
    .res_s1        (res_s1),
    .res_s2        (res_s2),
    .res_cos       (res_cos),
    .res_sin       (res_sin),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .cnt_records   (cnt_records),
    .idle          (finalize_idle)
  );

  assign engine_idle = ingress_idle & fft_idle & power_idle & sched_idle
                     & ~|group_busy & finalize_idle & fifo_write_idle;

endmodule

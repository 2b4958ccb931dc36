// Zoom group: four Goertzel lanes that resolve one coarse bin into eight fine
// bins per 2,048-cycle pass. The group reads its buffer in its own slot of the
// 8-cycle word period, loads the next pass's coefficients into shadow registers
// while a pass runs, and copies the final states into output registers at the
// pass end, where finalize reads them. Its clock is gated off while it is idle.
module zoom_group #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pass_valid,
  output logic        pass_ready,
  input  logic [2:0]  pass_buf,
  input  logic [5:0]  pass_bin,
  input  logic [11:0] pass_pixel_id,
  input  logic        pass_saturated,

  output logic        rd_en,
  output logic [2:0]  rd_buf,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        read_done,

  output logic        coef_req,
  output logic [7:0]  coef_addr,
  input  logic        coef_gnt,
  input  logic        coef_valid,
  input  logic [33:0] coef_data,

  output logic        res_valid,
  input  logic        res_ready,
  input  logic [2:0]  res_index,
  output logic [11:0] res_pixel_id,
  output logic [5:0]  res_bin,
  output logic        res_saturated,
  output logic [31:0] res_s1,
  output logic [31:0] res_s2,
  output logic [17:0] res_cos,
  output logic [17:0] res_sin,

  output logic        busy
);

  localparam int LANES = 4;
  localparam int BINS = 2 * LANES;
  localparam logic [2:0] SLOT = 3'(2 * GROUP);

  // Word period, on the free-running clock
  logic [2:0] phase;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign step = phase - SLOT;

  // Group clock
  logic clk_group;
  logic gate_enable;

  assign gate_enable = rst | pass_valid | busy;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .clk_gated(clk_group)
  );

  // Pass queue
  logic        queue_valid;
  logic [2:0]  queue_buf;
  logic [5:0]  queue_bin;
  logic [11:0] queue_pixel_id;
  logic        queue_saturated;
  logic [3:0]  request_count;
  logic [8:0]  request_fine;
  logic [3:0]  receive_count;
  logic [8:0]  receive_fine;
  logic        queue_loaded;
  logic        switch_pass;

  assign pass_ready = ~queue_valid;
  assign queue_loaded = receive_count[3];

  always_ff @(posedge clk_group) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else if (pass_valid && !queue_valid) begin
      queue_valid <= 1'b1;
    end else if (switch_pass) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_group) begin
    if (pass_valid && !queue_valid) begin
      queue_buf <= pass_buf;
      queue_bin <= pass_bin;
      queue_pixel_id <= pass_pixel_id;
      queue_saturated <= pass_saturated;
    end
  end

  // Coefficient load
  logic        coef_arrived;
  logic [33:0] coef_word;
  logic [16:0] table_cos;
  logic [16:0] table_sin;

  assign coef_req = queue_valid & ~request_count[3];
  assign coef_addr = request_fine[7:0];

  always_ff @(posedge clk_group) begin
    if (rst) begin
      request_count <= 4'd8;
      receive_count <= 4'd8;
    end else if (pass_valid && !queue_valid) begin
      request_count <= '0;
      receive_count <= '0;
    end else begin
      if (coef_req && coef_gnt) begin
        request_count <= request_count + 4'd1;
      end
      if (coef_arrived) begin
        receive_count <= receive_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_group) begin
    if (rst) begin
      request_fine <= '0;
      receive_fine <= '0;
    end else if (pass_valid && !queue_valid) begin
      request_fine <= {pass_bin, 3'b000} - 9'd4;
      receive_fine <= {pass_bin, 3'b000} - 9'd4;
    end else begin
      if (coef_req && coef_gnt) begin
        request_fine <= request_fine + 9'd1;
      end
      if (coef_arrived) begin
        receive_fine <= receive_fine + 9'd1;
      end
    end
  end

  // The table entry is registered on arrival because the table is far away.
  always_ff @(posedge clk_group) begin
    if (rst) begin
      coef_arrived <= 1'b0;
    end else begin
      coef_arrived <= coef_valid;
    end
    coef_word <= coef_data;
  end

  assign table_cos = coef_word[16:0];
  assign table_sin = coef_word[33:17];

  // Second quadrant for fine bins 256 to 511
  logic [BINS-1:0][17:0] shadow_cos;
  logic [BINS-1:0][16:0] shadow_sin;

  always_ff @(posedge clk_group) begin
    if (coef_arrived) begin
      if (receive_fine[8]) begin
        shadow_cos[receive_count[2:0]] <= -{1'b0, table_sin};
        shadow_sin[receive_count[2:0]] <= table_cos;
      end else begin
        shadow_cos[receive_count[2:0]] <= {1'b0, table_cos};
        shadow_sin[receive_count[2:0]] <= table_sin;
      end
    end
  end

  // Reads, decided in the cycle before the slot
  logic       running;
  logic       start_pass;
  logic       issued;
  logic       issued_first;
  logic       issued_last;
  logic       word_active;
  logic       word_first;
  logic       word_last;
  logic       result_pending;
  logic       result_full;
  logic       room;

  assign room = ~result_full
              | ~(issued_last | (word_active & word_last) | result_pending);
  assign start_pass = (step == 3'd7) & queue_valid & queue_loaded & ~running & room;

  always_ff @(posedge clk_group) begin
    if (rst) begin
      running <= 1'b0;
      rd_en <= 1'b0;
      issued <= 1'b0;
      issued_first <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      rd_en <= (step == 3'd7) & (running | start_pass);
      if (step == 3'd7) begin
        issued <= running | start_pass;
        issued_first <= start_pass;
        issued_last <= running & (rd_addr == 8'd254);
        if (running && rd_addr == 8'd254) begin
          running <= 1'b0;
        end else if (start_pass) begin
          running <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_group) begin
    if (rst) begin
      rd_addr <= '0;
    end else if (step == 3'd7 && running) begin
      rd_addr <= rd_addr + 8'd1;
    end else if (start_pass) begin
      rd_addr <= '0;
    end
  end

  always_ff @(posedge clk_group) begin
    if (start_pass) begin
      rd_buf <= queue_buf;
    end
  end

  // Word arrival, three cycles after the read
  logic [63:0] word;

  always_ff @(posedge clk_group) begin
    if (rst) begin
      word_active <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= (step == 3'd3) & issued & issued_last;
      if (step == 3'd3) begin
        word_active <= issued;
        word_first <= issued_first;
        word_last <= issued_last;
      end
    end
  end

  always_ff @(posedge clk_group) begin
    if (step == 3'd3 && issued) begin
      word <= rd_data;
    end
  end

  // Lane control
  // Each sample is offered in two cycles, to the even bin on even steps and
  // to the odd bin on odd steps. Sample i of the word is used in steps
  // 2i + 4 and 2i + 5, modulo 8, and is registered one step ahead.
  logic        next_active;
  logic        next_first;
  logic        lane_next_zero;
  logic        lane_early;
  logic        lane_keep;
  logic [1:0]  next_index;
  logic [15:0] sample;

  assign next_active = (step == 3'd3) ? issued : word_active;
  assign next_first = (step == 3'd3) ? issued_first : ((step == 3'd4) & word_first);
  assign lane_next_zero = ~next_active | next_first;
  assign lane_early = word_first & step[2];
  assign lane_keep = result_pending;
  assign next_index = 2'((step + 3'd5) >> 1);

  always_ff @(posedge clk_group) begin
    if (step == 3'd3) begin
      sample <= rd_data[15:0];
    end else begin
      sample <= word[16*next_index +: 16];
    end
  end

  assign switch_pass = (step == 3'd4) & word_active & word_first;

  logic [LANES-1:0][31:0] lane_state;
  logic [LANES-1:0][31:0] lane_back;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    goertzel_lane u_lane (
      .clk       (clk_group),
      .load      (switch_pass),
      .cos_even  (shadow_cos[2*j][16:0]),
      .cos_odd   (shadow_cos[2*j+1][16:0]),
      .next_odd  (~step[0]),
      .next_zero (lane_next_zero),
      .sample    (sample),
      .take      (word_active),
      .early     (lane_early),
      .keep      (lane_keep),
      .state     (lane_state[j]),
      .state_back(lane_back[j])
    );
  end

  // Running pass
  logic [BINS-1:0][17:0] active_cos;
  logic [BINS-1:0][16:0] active_sin;
  logic [11:0] active_pixel_id;
  logic [5:0]  active_bin;
  logic        active_saturated;

  always_ff @(posedge clk_group) begin
    if (switch_pass) begin
      active_cos <= shadow_cos;
      active_sin <= shadow_sin;
      active_pixel_id <= queue_pixel_id;
      active_bin <= queue_bin;
      active_saturated <= queue_saturated;
    end
  end

  // Result capture
  // The last state of the even bins is in the lanes at step 4 after the last
  // word, and that of the odd bins at step 5. If the output registers are
  // still full, the lanes circulate their state (zero digits, t = s[n-2]),
  // which brings it back every four cycles, until they are free.
  logic capture_even;
  logic capture_odd;
  logic [BINS-1:0][31:0] result_s1;
  logic [BINS-1:0][31:0] result_s2;
  logic [BINS-1:0][17:0] result_cos;
  logic [BINS-1:0][16:0] result_sin;

  assign capture_even = (step == 3'd4) & result_pending & ~result_full;

  always_ff @(posedge clk_group) begin
    if (rst) begin
      capture_odd <= 1'b0;
      result_pending <= 1'b0;
      result_full <= 1'b0;
    end else begin
      capture_odd <= capture_even;
      if (step == 3'd3 && word_active && word_last) begin
        result_pending <= 1'b1;
      end else if (capture_odd) begin
        result_pending <= 1'b0;
      end
      if (capture_odd) begin
        result_full <= 1'b1;
      end else if (res_ready) begin
        result_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_group) begin
    for (int j = 0; j < LANES; j++) begin
      if (capture_even) begin
        result_s1[2*j] <= lane_state[j];
        result_s2[2*j] <= lane_back[j];
      end
      if (capture_odd) begin
        result_s1[2*j+1] <= lane_state[j];
        result_s2[2*j+1] <= lane_back[j];
      end
    end
    if (capture_even) begin
      result_cos <= active_cos;
      result_sin <= active_sin;
      res_pixel_id <= active_pixel_id;
      res_bin <= active_bin;
      res_saturated <= active_saturated;
    end
  end

  // Result read, one cycle after res_index
  always_ff @(posedge clk_group) begin
    res_s1 <= result_s1[res_index];
    res_s2 <= result_s2[res_index];
    res_cos <= result_cos[res_index];
    res_sin <= {1'b0, result_sin[res_index]};
  end

  assign res_valid = result_full;

  assign busy = queue_valid | running | issued | word_active | result_pending | result_full;

endmodule

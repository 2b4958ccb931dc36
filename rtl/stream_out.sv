// Full register slice at the stream port.
// The output register and a skid register take one beat each, so in_ready and
// every m_axis output come from flops and a beat can pass on every cycle.
module stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        arst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast
);

  logic        in_take;
  logic        stall;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_data;
  logic        skid_last;

  assign in_take = in_valid && in_ready;
  assign stall   = m_axis_tvalid && !m_axis_tready;

  assign skid_valid_next = stall && (skid_valid || in_take);

  // tvalid clears as soon as rst_fab_n falls, so no beat is offered from a
  // resetting fabric side. This flop stays out of the scan chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (!stall) begin
      m_axis_tvalid <= skid_valid || in_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tlast <= skid_last;
      end else if (in_take) begin
        m_axis_tdata <= in_data;
        m_axis_tlast <= in_last;
      end
    end
    if (stall && in_take) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule

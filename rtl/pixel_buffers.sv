// Eight pixel buffers shared by the ingress writer, the coarse FFT and the zoom groups.
// Each macro has its own request register, so the request crosses the strip in the
// request cycle and the macro sees a flop-driven address, data and enable. The read
// word is registered next to the macro and reaches its requester through an AND-OR
// tree, three cycles after the request.
module pixel_buffers #(
  parameter int GROUPS = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    wr_en,
  input  logic [2:0]              wr_buf,
  input  logic [7:0]              wr_addr,
  input  logic [63:0]             wr_data,

  input  logic                    fft_rd_en,
  input  logic [2:0]              fft_rd_buf,
  input  logic [7:0]              fft_rd_addr,
  output logic                    fft_rd_ack,
  output logic [63:0]             fft_rd_data,

  input  logic [GROUPS-1:0]       grp_rd_en,
  input  logic [GROUPS-1:0][2:0]  grp_rd_buf,
  input  logic [GROUPS-1:0][7:0]  grp_rd_addr,
  output logic [GROUPS-1:0][63:0] grp_rd_data
);

  localparam int BUFFERS = 8;

  // Read owners: bit 0 is the FFT, bit g+1 is group g
  localparam int OWNERS = GROUPS + 1;

  // The ingress writer wins a collision with the FFT
  assign fft_rd_ack = !(wr_en && wr_buf == fft_rd_buf);

  logic [BUFFERS-1:0][63:0]       word;
  logic [BUFFERS-1:0][OWNERS-1:0] word_owner;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buf

    // Request select
    logic              write_hit;
    logic              fft_hit;
    logic [GROUPS-1:0] group_hit;
    logic [7:0]        addr_next;

    assign write_hit = wr_en && wr_buf == 3'(b);
    assign fft_hit   = fft_rd_en && fft_rd_buf == 3'(b) && !write_hit;

    always_comb begin
      addr_next = '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_hit[g] = grp_rd_en[g] && grp_rd_buf[g] == 3'(b);
        if (group_hit[g]) begin
          addr_next = addr_next | grp_rd_addr[g];
        end
      end
      if (fft_hit) begin
        addr_next = fft_rd_addr;
      end
      if (write_hit) begin
        addr_next = wr_addr;
      end
    end

    // Request register at the macro
    logic        ram_ce;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
      end else begin
        ram_ce <= write_hit || fft_hit || |group_hit;
        ram_we <= write_hit;
      end
    end

    // Write data is loaded only for a write, to keep the macro's data pins quiet
    always_ff @(posedge clk) begin
      ram_addr <= addr_next;
      if (write_hit) begin
        ram_wdata <= wr_data;
      end
    end

    pixel_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata)
    );

    // Owner of each read, one stage per cycle of latency
    logic [OWNERS-1:0] owner_request;
    logic [OWNERS-1:0] owner_macro;
    logic [OWNERS-1:0] owner_word;

    always_ff @(posedge clk) begin
      if (rst) begin
        owner_request <= '0;
        owner_macro   <= '0;
        owner_word    <= '0;
      end else begin
        owner_request <= {group_hit, fft_hit};
        owner_macro   <= owner_request;
        owner_word    <= owner_macro;
      end
    end

    // Read word registered next to the macro; the owner bits select it at the requester
    always_ff @(posedge clk) begin
      word[b] <= ram_rdata;
    end

    assign word_owner[b] = owner_word;

    // One access per macro and cycle; a refused FFT read does not count
    logic [GROUPS+1:0] access;

    assign access = {group_hit, fft_hit, write_hit};

    a_one_access : assert property (@(posedge clk) disable iff (rst)
      (access & (access - 1'b1)) == '0);

  end

  // Return to the requesters
  always_comb begin
    fft_rd_data = '0;
    grp_rd_data = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (word_owner[b][0]) begin
        fft_rd_data = fft_rd_data | word[b];
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (word_owner[b][g+1]) begin
          grp_rd_data[g] = grp_rd_data[g] | word[b];
        end
      end
    end
  end

endmodule

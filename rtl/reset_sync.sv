// Reset synchronizer: asynchronous assertion, release on the STAGES-th clock edge.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '1;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b0};
    end
  end

  assign rst = stage[STAGES-1];

endmodule

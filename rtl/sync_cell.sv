// Synchronizer, kept out of the scan chains.
module sync_cell #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // No reset: every stage takes a known value after STAGES edges.
  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule

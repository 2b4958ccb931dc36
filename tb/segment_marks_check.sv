// Every bin of a segment must reach coarse_power with the marks of its
// segment, because the flag rule reads them on every bin of a last segment.
// The checker is bound into coarse_power, which the sign-off bench may not
// reach, so tests/segment_marks/run.sh builds the bench with it and runs
// every run of the bench on the RTL.
module segment_marks_check (
  input logic       clk,
  input logic       rst,
  input logic       in_valid,
  input logic [5:0] in_bin,
  input logic       in_first,
  input logic       in_last,
  input logic       in_aborted,
  input logic [2:0] in_buf
);

  bit         open;
  int         count;
  int         segments;
  logic [5:0] marks;

  initial begin
    segments = 0;
  end

  final begin
    $display("segment_marks_check: %0d segments checked", segments);
  end

  always @(posedge clk) begin
    if (rst) begin
      open = 0;
    end else if (in_valid) begin
      if (in_bin == 6'd0) begin
        if (open) begin
          $error("segment_marks_check: segment ended after %0d bins, before bin 63", count);
        end
        open = 1;
        count = 0;
        marks = {in_first, in_last, in_aborted, in_buf};
      end else if (!open) begin
        $error("segment_marks_check: bin %0d outside a segment", in_bin);
      end else if ({in_first, in_last, in_aborted, in_buf} != marks) begin
        $error("segment_marks_check: bin %0d has marks first %0b last %0b aborted %0b buffer %0d, bin 0 had %06b",
               in_bin, in_first, in_last, in_aborted, in_buf, marks);
      end
      count++;
      if (in_bin == 6'd63) begin
        if (count != 64) begin
          $error("segment_marks_check: segment of %0d bins", count);
        end
        open = 0;
        segments++;
      end
    end
  end

endmodule

bind coarse_power segment_marks_check u_segment_marks (
  .clk       (clk),
  .rst       (rst),
  .in_valid  (in_valid),
  .in_bin    (in_bin),
  .in_first  (in_first),
  .in_last   (in_last),
  .in_aborted(in_aborted),
  .in_buf    (in_buf)
);

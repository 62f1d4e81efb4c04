// Adds the west and east pair sums and collects an atom's five beats into
// the 640-bit partial vector for the gather transform.
module centre_sum (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         west_valid,
  input  logic [127:0] west_data,
  input  logic         east_valid,
  input  logic [127:0] east_data,
  output logic         sums_valid,
  input  logic         sums_ready,
  output logic [639:0] sums_data
);

  // The transform takes one vector per 36 cycles and its results never
  // wait, so a vector is always taken before the next atom's first beat.
  logic       beat;
  logic [2:0] beat_index;

  assign beat = west_valid && east_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      beat_index <= '0;
      sums_valid <= 1'b0;
    end else begin
      if (beat) begin
        beat_index <= beat_index == 3'd4 ? 3'd0 : beat_index + 3'd1;
      end
      if (beat && beat_index == 3'd4) begin
        sums_valid <= 1'b1;
      end else if (sums_ready) begin
        sums_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      for (int lane = 0; lane < 4; lane++) begin
        sums_data[128 * beat_index + 32 * lane +: 32] <= west_data[32 * lane +: 32] + east_data[32 * lane +: 32];
      end
    end
  end

endmodule

// Adds the partial-sum beats of two engines, four 32-bit lanes that wrap.
module pair_adder (
  input  logic         clk,
  input  logic         rst,
  input  logic         active,
  input  logic         first_valid,
  input  logic [127:0] first_data,
  input  logic         second_valid,
  input  logic [127:0] second_data,
  output logic         sum_valid,
  output logic [127:0] sum_data
);

  logic beat;

  assign beat = active && first_valid && second_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      for (int lane = 0; lane < 4; lane++) begin
        sum_data[32 * lane +: 32] <= first_data[32 * lane +: 32] + second_data[32 * lane +: 32];
      end
    end
  end

endmodule

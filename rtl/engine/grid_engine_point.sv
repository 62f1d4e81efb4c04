// Point stage, one point a cycle on four multipliers of theta_x[d] and a
// factor. In spread the factor is the row factor Q_d and the three products
// are added and rounded into the increment. In gather it is the potential of
// the point, and four accumulators sum the products over the row.
module grid_engine_point
  import grid_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               gather,
  input  row_control_t       control [CONTROL_DEPTH],
  input  atom_packet_t       packet [2],
  input  logic signed [26:0] next_row_factor [3],
  input  logic signed [31:0] potential,
  output logic signed [31:0] increment,
  output logic signed [31:0] row_sum [4]
);

  // factors
  row_control_t       row_start;
  logic signed [31:0] factor [4];

  assign row_start = control[SPREAD_POINT_TAP];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (gather) begin
        factor[d] <= potential;
      end else if (d < 3 && row_start.active && row_start.step == 3'd0) begin
        factor[d] <= 32'(next_row_factor[d]);
      end
    end
  end

  // theta_x of the point
  row_control_t       theta_issue;
  logic signed [15:0] theta [4];

  assign theta_issue = gather ? control[GATHER_THETA_TAP] : control[SPREAD_POINT_TAP];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      theta[d] <= packet[theta_issue.buffer].theta[0][d][theta_issue.step];
    end
  end

  // point multipliers
  logic signed [47:0] product [4];

  for (genvar d = 0; d < 4; d++) begin : g_order
    pme_mult #(
      .A_WIDTH(32),
      .B_WIDTH(16)
    ) u_mult (
      .clk      (clk),
      .rst      (rst),
      .in_valid (1'b1),
      .a        (factor[d]),
      .b        (theta[d]),
      .out_valid(),
      .product  (product[d])
    );
  end

  // Spread increment, added modulo 2^41, which holds every bit that reaches
  // the rounded result. The rounding half rides on the third product.
  logic [40:0] pair_sum;
  logic [40:0] odd_sum;
  logic [40:0] total;

  always_ff @(posedge clk) begin
    pair_sum <= product[0][40:0] + product[1][40:0];
    odd_sum <= product[2][40:0] + 41'd256;
  end

  assign total = pair_sum + odd_sum;

  always_ff @(posedge clk) begin
    increment <= total[40:9];
  end

  // Gather row sums, kept to 45 bits with the rounding half preloaded
  row_control_t acc_control;
  row_control_t row_end;
  logic [44:0]  acc [4];

  assign acc_control = control[GATHER_ACC_TAP];
  assign row_end = control[GATHER_ROW_SUM_TAP];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (acc_control.active && acc_control.step == 3'd0) begin
        acc[d] <= 45'd4096 + product[d][44:0];
      end else begin
        acc[d] <= acc[d] + product[d][44:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather && row_end.active && row_end.step == 3'd0) begin
      for (int d = 0; d < 4; d++) begin
        row_sum[d] <= acc[d][44:13];
      end
    end
  end

endmodule

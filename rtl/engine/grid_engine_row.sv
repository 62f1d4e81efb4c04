// Row setup and row end. Two multipliers form the yz weights of a row and
// four lanes turn them into the ten row products P_t in spread, or into the
// twenty gather terms s_d * yz at the end of a row. In spread the products
// are summed by x order into the row factors Q_d, so the point stage needs
// one multiplier per order. The gather terms go into a ring of partials, and
// the ring leaves as the five sum beats while the atom's last row is added in.
module grid_engine_row
  import grid_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               gather,
  input  logic               phase_change,
  input  row_control_t       control [CONTROL_DEPTH],
  input  atom_packet_t       packet [2],
  input  logic signed [31:0] row_sum [4],
  output logic signed [26:0] next_row_factor [3],
  output logic               sum_valid,
  output logic [127:0]       sum_data
);

  // yz weights: (dy, dz) of each of the ten registers
  localparam int YZ_DY [10] = '{0, 1, 0, 2, 1, 0, 3, 2, 1, 0};
  localparam int YZ_DZ [10] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3};

  // yz register of each term, from its (dy, dz)
  localparam int YZ_OF_TERM [20] = '{0, 0, 1, 2, 0, 3, 5, 1, 2, 4, 0, 6, 9, 1, 2, 3, 7, 5, 8, 4};

  // Weights each multiplier forms at each step of the row. Gather makes each
  // weight just before its first use, so that the next row does not overwrite
  // one that a lane still needs.
  localparam int SPREAD_YZ_STEPS = 3;
  localparam int SPREAD_YZ [5][2] = '{'{0, 1}, '{2, 3}, '{5, 4}, '{0, 0}, '{0, 0}};
  localparam int GATHER_YZ [5][2] = '{'{1, 2}, '{0, 5}, '{3, 4}, '{6, 9}, '{7, 8}};

  // Spread term of each lane at each step. Lanes 0 and 1 always carry x
  // order 0, lanes 2 and 3 orders 1 and 2, which keeps the row factor sums
  // to three operands.
  localparam int SPREAD_TERM [5][4] = '{'{0, 2, 1, 7}, '{3, 5, 8, 4}, '{6, 9, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}};

  // yz operands
  row_control_t       yz_issue;
  logic signed [15:0] yz_theta_y [2];
  logic signed [15:0] yz_theta_z [2];
  logic signed [15:0] yz_theta_y_next [2];
  logic signed [15:0] yz_theta_z_next [2];

  assign yz_issue = gather ? control[GATHER_YZ_TAP] : control[0];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (gather) begin
        yz_theta_y_next[m] = packet[yz_issue.buffer].theta[1][YZ_DY[GATHER_YZ[yz_issue.step][m]]][yz_issue.jy];
        yz_theta_z_next[m] = packet[yz_issue.buffer].theta[2][YZ_DZ[GATHER_YZ[yz_issue.step][m]]][yz_issue.jz];
      end else begin
        yz_theta_y_next[m] = packet[yz_issue.buffer].theta[1][YZ_DY[SPREAD_YZ[yz_issue.step][m]]][yz_issue.jy];
        yz_theta_z_next[m] = packet[yz_issue.buffer].theta[2][YZ_DZ[SPREAD_YZ[yz_issue.step][m]]][yz_issue.jz];
      end
    end
  end

  always_ff @(posedge clk) begin
    yz_theta_y <= yz_theta_y_next;
    yz_theta_z <= yz_theta_z_next;
  end

  // yz multipliers
  logic signed [31:0] yz_product [2];
  logic signed [31:0] yz_rounded [2];

  for (genvar m = 0; m < 2; m++) begin : g_yz
    pme_mult #(
      .A_WIDTH(16),
      .B_WIDTH(16)
    ) u_mult (
      .clk      (clk),
      .rst      (rst),
      .in_valid (1'b1),
      .a        (yz_theta_y[m]),
      .b        (yz_theta_z[m]),
      .out_valid(),
      .product  (yz_product[m])
    );

    assign yz_rounded[m] = yz_product[m] + 32'sd4096;
  end

  // yz registers
  row_control_t       yz_done;
  logic signed [15:0] yz [10];

  assign yz_done = gather ? control[GATHER_YZ_TAP + 3] : control[3];

  always_ff @(posedge clk) begin
    if (yz_done.active && (gather || yz_done.step < 3'(SPREAD_YZ_STEPS))) begin
      for (int m = 0; m < 2; m++) begin
        if (gather) begin
          yz[GATHER_YZ[yz_done.step][m]] <= yz_rounded[m][28:13];
        end else begin
          yz[SPREAD_YZ[yz_done.step][m]] <= yz_rounded[m][28:13];
        end
      end
    end
  end

  // lane operands
  row_control_t       lane_issue;
  logic signed [31:0] lane_a [4];
  logic signed [15:0] lane_b [4];
  logic signed [31:0] lane_a_next [4];
  logic signed [15:0] lane_b_next [4];

  assign lane_issue = gather ? control[GATHER_LANE_TAP] : control[SPREAD_LANE_TAP];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (gather) begin
        lane_a_next[k] = row_sum[ORDER_X[4 * lane_issue.step + k]];
        lane_b_next[k] = yz[YZ_OF_TERM[4 * lane_issue.step + k]];
      end else begin
        lane_a_next[k] = 32'(signed'(packet[lane_issue.buffer].multipole[SPREAD_TERM[lane_issue.step][k]]));
        lane_b_next[k] = yz[YZ_OF_TERM[SPREAD_TERM[lane_issue.step][k]]];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_a <= lane_a_next;
    lane_b <= lane_b_next;
  end

  // lane multipliers and rounding
  logic signed [47:0] lane_product [4];
  logic [44:0]        lane_rounded [4];
  logic [31:0]        lane_term [4];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    pme_mult #(
      .A_WIDTH(32),
      .B_WIDTH(16)
    ) u_mult (
      .clk      (clk),
      .rst      (rst),
      .in_valid (1'b1),
      .a        (lane_a[k]),
      .b        (lane_b[k]),
      .out_valid(),
      .product  (lane_product[k])
    );

    assign lane_rounded[k] = lane_product[k][44:0] + (gather ? 45'd4096 : 45'd512);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (gather) begin
        lane_term[k] <= lane_rounded[k][44:13];
      end else begin
        lane_term[k] <= 32'(signed'(lane_rounded[k][33:10]));
      end
    end
  end

  // spread row factors
  row_control_t term_control;
  logic signed [26:0] lane_product_sum [2];

  assign term_control = control[SPREAD_TERM_TAP];
  assign lane_product_sum[0] = 27'(signed'(lane_term[0][23:0])) + 27'(signed'(lane_term[1][23:0]));
  assign lane_product_sum[1] = 27'(signed'(lane_term[2][23:0])) + 27'(signed'(lane_term[3][23:0]));

  always_ff @(posedge clk) begin
    if (!gather && term_control.active) begin
      case (term_control.step)
        3'd0: begin
          next_row_factor[0] <= lane_product_sum[0];
          next_row_factor[1] <= lane_product_sum[1];
        end
        3'd1: begin
          next_row_factor[0] <= next_row_factor[0] + lane_product_sum[0];
          next_row_factor[1] <= next_row_factor[1] + 27'(signed'(lane_term[2][23:0]));
          next_row_factor[2] <= 27'(signed'(lane_term[3][23:0]));
        end
        3'd2: begin
          next_row_factor[0] <= next_row_factor[0] + lane_product_sum[0];
        end
        default: begin
        end
      endcase
    end
  end

  // Partial ring, five entries of four terms with term 4c + k in ring[c][k].
  // The rows of an atom follow each other without a gap, so a ring turning
  // every cycle has the entry of the arriving lane terms in ring[0]. Row 0
  // ignores what the ring holds, which starts every atom from zero.
  row_control_t       ring_control;
  logic signed [31:0] ring [5][4];
  logic signed [31:0] ring_next [4];

  assign ring_control = control[RING_TAP];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ring_next[k] = (ring_control.first_row ? 32'sd0 : ring[0][k]) + (ring_control.owned ? signed'(lane_term[k]) : 32'sd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      ring[c] <= ring[c+1];
    end
    ring[4] <= ring_next;
  end

  // sum beats
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= gather && ring_control.active && ring_control.last_row && !phase_change;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sum_data[32*k +: 32] <= ring_next[k];
    end
  end

endmodule

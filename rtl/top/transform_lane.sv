// One multiply-accumulate lane of the frame transform. A step picks its
// coefficient and operand, multiplies them and adds the product exactly into
// the lane sum, which starts at the rounding half on the first step of a term.
// The last step hands bits 55:24 of the sum to the output slots, so the sum is
// kept modulo 2^56.
module transform_lane
  import transform_program_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clear,
  input  lane_step_t                    step,
  input  logic [COEFFICIENTS-1:0][31:0] coefficient,
  input  logic [OPERANDS-1:0][31:0]     operand,
  input  logic                          override_valid,
  input  logic [31:0]                   override_coefficient,
  input  logic [31:0]                   override_operand,
  output logic signed [63:0]            product,
  output logic                          result_valid,
  output logic [SLOT_BITS-1:0]          result_slot,
  output logic [31:0]                   result
);

  localparam logic [55:0] ROUND_HALF = 56'd1 << 23;

  // pick
  logic [31:0] coefficient_pick;
  logic [31:0] operand_pick;

  always_comb begin
    coefficient_pick = '0;
    for (int n = 0; n < LANE_COEFFICIENT_COUNT[LANE]; n++) begin
      coefficient_pick = coefficient_pick
                       | ({32{step.coefficient == COEFFICIENT_SELECT_BITS'(n)}}
                          & coefficient[LANE_COEFFICIENT[LANE][n]]);
    end
  end

  always_comb begin
    operand_pick = '0;
    for (int n = 0; n < LANE_OPERAND_COUNT[LANE]; n++) begin
      operand_pick = operand_pick
                   | ({32{step.operand == OPERAND_SELECT_BITS'(n)}} & operand[LANE_OPERAND[LANE][n]]);
    end
  end

  logic signed [31:0]   multiplicand;
  logic signed [31:0]   multiplier;
  logic                 override_taken;
  logic [2:0]           valid_stage;
  logic [2:0]           first_stage;
  logic [2:0]           last_stage;
  logic [SLOT_BITS-1:0] slot_stage [3];

  always_ff @(posedge clk) begin
    multiplicand <= override_valid ? override_coefficient : coefficient_pick;
    multiplier <= override_valid ? override_operand : operand_pick;
  end

  // The former's products use the multiplier only, and clear leaves them
  // running.
  always_ff @(posedge clk) begin
    if (rst) begin
      override_taken <= 1'b0;
    end else begin
      override_taken <= override_valid;
    end
  end

  // multiply
  pme_mult #(
    .A_WIDTH (32),
    .B_WIDTH (32)
  ) u_mult (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (valid_stage[0] || override_taken),
    .a         (multiplicand),
    .b         (multiplier),
    .out_valid (),
    .product   (product)
  );

  // step flags beside the multiplier
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], step.valid};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[1:0], step.first};
    last_stage <= {last_stage[1:0], step.last};
    slot_stage[0] <= step.slot;
    slot_stage[1] <= slot_stage[0];
    slot_stage[2] <= slot_stage[1];
  end

  // accumulate
  logic [55:0] sum;

  always_ff @(posedge clk) begin
    if (valid_stage[2]) begin
      sum <= (first_stage[2] ? ROUND_HALF : sum) + product[55:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_stage[2] && last_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= slot_stage[2];
  end

  assign result = sum[55:24];

endmodule

// Moves atoms into the grid frame in spread and the gathered derivatives back
// to Cartesian in gather. Each item runs a fixed program on three
// multiply-accumulate lanes, and each term lands in one of 20 output slots that
// hold the record or the result until it is taken. One item is worked on at a
// time.
module frame_transform
  import transform_program_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,
  input  logic          gather,
  input  logic [191:0]  cfg_box,
  input  logic [95:0]   cfg_origin,
  input  logic          setup_request,
  output logic          setup_done,
  input  logic          atom_valid,
  output logic          atom_ready,
  input  logic [255:0]  atom_data,
  output logic          record_valid,
  input  logic          record_ready,
  output logic [255:0]  record_data,
  input  logic          sums_valid,
  output logic          sums_ready,
  input  logic [639:0]  sums_data,
  output logic          result_valid,
  input  logic          result_ready,
  output logic [639:0]  result_data
);

  // handshake
  logic clear;
  logic busy;
  logic accept;
  logic taken;

  assign clear = rst || flush || setup_request;
  assign atom_ready = setup_done && !busy && !gather;
  assign sums_ready = setup_done && !busy && gather;
  assign accept = (atom_valid && atom_ready) || (sums_valid && sums_ready);
  assign taken = (record_valid && record_ready) || (result_valid && result_ready);

  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (taken) begin
      busy <= 1'b0;
    end
  end

  // held item
  logic [639:0] held;

  always_ff @(posedge clk) begin
    if (accept) begin
      held[255:0] <= gather ? sums_data[255:0] : atom_data;
    end
    if (accept && gather) begin
      held[639:256] <= sums_data[639:256];
    end
  end

  // operands
  logic [OPERANDS-1:0][31:0] operand;

  function automatic logic [31:0] doubled(logic [15:0] value);
    return {{15{value[15]}}, value, 1'b0};
  endfunction

  for (genvar t = 1; t < 20; t++) begin : g_partial
    assign operand[OPERAND_PARTIAL + t - 1] = held[32*t +: 32];
  end

  for (genvar a = 0; a < 3; a++) begin : g_vector
    assign operand[OPERAND_POSITION + a] = held[32*a +: 32];
    assign operand[OPERAND_DIPOLE + a] = doubled(held[112 + 16*a +: 16]);
  end

  for (genvar q = 0; q < 6; q++) begin : g_quadrupole
    assign operand[OPERAND_QUADRUPOLE + q] = doubled(held[160 + 16*q +: 16]);
  end

  // The origin is subtracted as one more product, origin_i * -2^24.
  assign operand[OPERAND_ORIGIN_SCALE] = 32'hFF00_0000;

  // coefficients
  logic [COEFFICIENTS-1:0][31:0]  coefficient;
  logic [TABLE_ENTRIES-1:0][31:0] table_entry;

  assign coefficient[COEFFICIENT_BOX +: 6] = cfg_box;
  assign coefficient[COEFFICIENT_ORIGIN +: 3] = cfg_origin;
  assign coefficient[COEFFICIENT_TABLE +: TABLE_ENTRIES] = table_entry;

  // table former
  logic               issue_valid;
  logic [31:0]        issue_coefficient;
  logic [31:0]        issue_operand;
  logic signed [63:0] former_product;

  transform_former u_former (
    .clk               (clk),
    .rst               (rst),
    .setup_request     (setup_request),
    .cfg_box           (cfg_box),
    .product           (former_product),
    .issue_valid       (issue_valid),
    .issue_coefficient (issue_coefficient),
    .issue_operand     (issue_operand),
    .table_entry       (table_entry),
    .setup_done        (setup_done)
  );

  // program sequencer
  logic                 running;
  logic [STEP_BITS-1:0] step;
  logic                 issue;
  logic [STEP_BITS-1:0] address;
  lane_step_t           lane_step [LANES];
  logic [4:0]           finishing;

  assign issue = accept || running;
  assign address = accept ? '0 : step;

  always_ff @(posedge clk) begin
    if (clear) begin
      running <= 1'b0;
      step    <= '0;
    end else if (accept) begin
      running <= 1'b1;
      step    <= 1;
    end else if (running) begin
      step <= step + 1'b1;
      if (step == STEP_BITS'(PROGRAM_LAST[gather])) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_step[l] <= PROGRAM[gather][address][l];
      if (clear || !issue) begin
        lane_step[l].valid <= 1'b0;
      end
    end
  end

  // last step marker, in step with the lane results
  always_ff @(posedge clk) begin
    if (clear) begin
      finishing <= '0;
    end else begin
      finishing <= {finishing[3:0], issue && address == STEP_BITS'(PROGRAM_LAST[gather])};
    end
  end

  // lanes
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_slot;
  logic [LANES-1:0][31:0]          lane_result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [63:0] product;

    transform_lane #(
      .LANE (l)
    ) u_lane (
      .clk                  (clk),
      .rst                  (rst),
      .clear                (clear),
      .step                 (lane_step[l]),
      .coefficient          (coefficient),
      .operand              (operand),
      .override_valid       (l == 0 ? issue_valid : 1'b0),
      .override_coefficient (issue_coefficient),
      .override_operand     (issue_operand),
      .product              (product),
      .result_valid         (lane_valid[l]),
      .result_slot          (lane_slot[l]),
      .result               (lane_result[l])
    );

    if (l == 0) begin : g_former_tap
      assign former_product = product;
    end
  end

  // output slots, slot 0 straight from the input
  logic [SLOTS-1:0][31:0] slot;

  always_ff @(posedge clk) begin
    if (accept) begin
      slot[0] <= gather ? sums_data[31:0] : doubled(atom_data[111:96]);
    end
  end

  for (genvar s = 1; s < SLOTS; s++) begin : g_slot
    logic        write;
    logic [31:0] value;

    always_comb begin
      write = 1'b0;
      value = '0;
      for (int l = 0; l < LANES; l++) begin
        if (SLOT_LANES[s][l]) begin
          write = write | (lane_valid[l] && lane_slot[l] == SLOT_BITS'(s));
          value = value | ({32{lane_valid[l] && lane_slot[l] == SLOT_BITS'(s)}} & lane_result[l]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        slot[s] <= value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      record_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (finishing[4]) begin
      record_valid <= !gather;
      result_valid <= gather;
    end else if (taken) begin
      record_valid <= 1'b0;
      result_valid <= 1'b0;
    end
  end

  // record: u_i in slot 10 + i, M_t in slot t
  for (genvar i = 0; i < 3; i++) begin : g_record_position
    assign record_data[20*i +: 20] = slot[SLOT_POSITION + i][19:0];
  end

  for (genvar t = 0; t < 10; t++) begin : g_record_multipole
    assign record_data[60 + 19*t +: 19] = slot[t][18:0];
  end

  assign record_data[255:250] = '0;
  assign result_data = slot;

endmodule

// Forms the T6 and T10 entries from R on the multiplier of lane 0 after each
// setup_request. Every operation of the program is one (x) product, which
// either feeds the next operation or is added, wrapping, into the entry being
// formed. An operation takes six cycles, so the tables are ready about 1,230
// cycles after the request.
module transform_former
  import transform_program_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           setup_request,
  input  logic [191:0]                   cfg_box,
  input  logic signed [63:0]             product,
  output logic                           issue_valid,
  output logic [31:0]                    issue_coefficient,
  output logic [31:0]                    issue_operand,
  output logic [TABLE_ENTRIES-1:0][31:0] table_entry,
  output logic                           setup_done
);

  localparam int CHAINED = 6;

  // operation counter
  logic                      forming;
  logic [FORMER_OP_BITS-1:0] op_index;
  logic [2:0]                count;

  always_ff @(posedge clk) begin
    if (rst) begin
      forming    <= 1'b0;
      setup_done <= 1'b0;
      op_index   <= '0;
      count      <= '0;
    end else if (setup_request) begin
      forming    <= 1'b1;
      setup_done <= 1'b0;
      op_index   <= '0;
      count      <= '0;
    end else if (forming) begin
      if (count == 3'd5) begin
        count    <= '0;
        op_index <= op_index + 1'b1;
        if (op_index == FORMER_OP_BITS'(FORMER_OPS - 1)) begin
          forming    <= 1'b0;
          setup_done <= 1'b1;
        end
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  former_op_t op;

  always_ff @(posedge clk) begin
    op <= FORMER_PROGRAM[op_index];
  end

  // issue to lane 0
  logic [31:0] crossed;

  assign issue_valid = forming && count == 3'd1;
  assign issue_coefficient = op.multiplicand == 3'(CHAINED)
                           ? crossed
                           : cfg_box[32*op.multiplicand +: 32];
  assign issue_operand = cfg_box[32*op.multiplier +: 32];

  // round the product, three cycles after issue
  always_ff @(posedge clk) begin
    if (forming && count == 3'd4) begin
      crossed <= product[55:24] + 32'(product[23]);
    end
  end

  // entry sum
  logic        add_term;
  logic [31:0] entry_sum;
  logic [31:0] entry_next;

  assign add_term = forming && count == 3'd5 && !op.chain;
  assign entry_next = op.first ? crossed : entry_sum + crossed;

  always_ff @(posedge clk) begin
    if (add_term) begin
      entry_sum <= entry_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < TABLE_ENTRIES; n++) begin
      if (add_term && op.last && op.entry == TABLE_BITS'(n)) begin
        table_entry[n] <= entry_next;
      end
    end
  end

endmodule

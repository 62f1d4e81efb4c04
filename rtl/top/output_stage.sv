// Two-entry output stage for a port whose ready goes straight to the select.
module output_stage #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;

  assign in_ready = !spare_valid;
  assign take = in_valid && !spare_valid;
  assign advance = !out_valid || out_ready;

  // valid flags
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid   <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // The output word resets too, so that flag bits carried in it read low
  // after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (advance && spare_valid) begin
      out_data <= spare_data;
    end else if (advance && take) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && take) begin
      spare_data <= in_data;
    end
  end

endmodule

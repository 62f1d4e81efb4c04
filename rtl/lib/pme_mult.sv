// Signed multiplier in two pipeline stages. Stage one forms the products of
// a with each eight-bit slice of b, stage two adds the shifted slices.
module pme_mult #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 16
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         in_valid,
  input  logic signed [A_WIDTH-1:0]    a,
  input  logic signed [B_WIDTH-1:0]    b,
  output logic                         out_valid,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICE = 8;
  localparam int SLICES = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int TOP_WIDTH = B_WIDTH - SLICE * (SLICES - 1);
  localparam int PART_WIDTH = A_WIDTH + SLICE + 1;

  logic signed [PART_WIDTH-1:0] part [SLICES];
  logic                         part_valid;

  // slice products
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int s = 0; s < SLICES - 1; s++) begin
        part[s] <= a * $signed({1'b0, b[s*SLICE +: SLICE]});
      end
      part[SLICES-1] <= a * $signed(b[B_WIDTH-1 -: TOP_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
    end
  end

  // final add
  logic signed [A_WIDTH+B_WIDTH-1:0] total;

  always_comb begin
    total = '0;
    for (int s = 0; s < SLICES; s++) begin
      total = total + ((A_WIDTH + B_WIDTH)'(part[s]) <<< (s * SLICE));
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      product <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= part_valid;
    end
  end

endmodule

// Core reset stages, engine clock enables and the top's own clock gates.
module clock_reset_control (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       reset_synced,
  input  logic       engine_run,
  input  logic       transform_enable,
  input  logic       stream_enable,
  input  logic       reduce_enable,
  input  logic       grid_enable,
  output logic       rst,
  output logic [3:0] engine_rst_n,
  output logic [3:0] engine_clk_en,
  output logic       transform_clk,
  output logic       stream_clk,
  output logic       reduce_clk,
  output logic       grid_clk
);

  // third and fourth stages
  logic reset_stage3;

  always_ff @(posedge clk) begin
    reset_stage3 <= reset_synced;
    engine_rst_n <= {4{!reset_synced}};
    rst          <= reset_stage3;
  end

  // Keep the engine clocks running from the synchronised reset until the
  // fourth stage has released, so that both the engine's own fourth stage
  // and its flops see the edge where reset ends.
  always_ff @(posedge clk) begin
    engine_clk_en <= {4{reset_synced || reset_stage3 || rst || engine_run}};
  end

  // top clock gates
  pme_clock_gate u_transform_gate (
    .clk        (clk),
    .enable     (rst || transform_enable),
    .test_enable(scan_en),
    .gated_clk  (transform_clk)
  );

  pme_clock_gate u_stream_gate (
    .clk        (clk),
    .enable     (rst || stream_enable),
    .test_enable(scan_en),
    .gated_clk  (stream_clk)
  );

  pme_clock_gate u_reduce_gate (
    .clk        (clk),
    .enable     (rst || reduce_enable),
    .test_enable(scan_en),
    .gated_clk  (reduce_clk)
  );

  pme_clock_gate u_grid_gate (
    .clk        (clk),
    .enable     (rst || grid_enable),
    .test_enable(scan_en),
    .gated_clk  (grid_clk)
  );

endmodule

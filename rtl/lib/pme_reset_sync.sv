// Reset synchroniser: an active-low reset pin to an active-high synchronous
// reset, two stages, so that every flip-flop behind it can use a plain
// synchronous reset.
module pme_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic meta;

  always_ff @(posedge clk) begin
    meta    <= ~rst_n_in;
    rst_out <= meta;
  end

endmodule

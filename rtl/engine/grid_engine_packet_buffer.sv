// Packet double buffer, filled beat by beat, two halves used in turn.
module grid_engine_packet_buffer
  import grid_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         phase_change,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         packet_done,
  output atom_packet_t packet [2]
);

  localparam int LAST_BEAT_BITS = PACKET_BITS - 256 * (PACKET_BEATS - 1);

  // beat count and half being filled
  logic [2:0] beat;
  logic [2:0] beat_base;
  logic       fill;
  logic       fill_base;

  assign beat_base = phase_change ? 3'd0 : beat;
  assign fill_base = phase_change ? 1'b0 : fill;
  assign packet_done = beat_valid && beat_base == 3'(PACKET_BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 3'd0;
      fill <= 1'b0;
    end else if (packet_done) begin
      beat <= 3'd0;
      fill <= ~fill_base;
    end else if (beat_valid) begin
      beat <= beat_base + 3'd1;
      fill <= fill_base;
    end else begin
      beat <= beat_base;
      fill <= fill_base;
    end
  end

  // storage
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [PACKET_BITS-1:0] storage;

    always_ff @(posedge clk) begin
      if (beat_valid && fill_base == 1'(half)) begin
        for (int b = 0; b < PACKET_BEATS - 1; b++) begin
          if (beat_base == 3'(b)) begin
            storage[256*b +: 256] <= beat_data;
          end
        end
        if (beat_base == 3'(PACKET_BEATS - 1)) begin
          storage[PACKET_BITS-1 -: LAST_BEAT_BITS] <= beat_data[LAST_BEAT_BITS-1:0];
        end
      end
    end

    assign packet[half] = storage;
  end

endmodule

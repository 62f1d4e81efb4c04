// Packet issue: each 1,280-bit spline packet goes to all four engines as five
// 256-bit beats in consecutive cycles, packets starting at least 36 cycles
// apart. In gather a packet also needs a free result slot, which is held
// until the atom's last result beat has left the port.
module packet_issue (
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,
  input  logic          spread,
  input  logic          gather,
  input  logic          step_start,
  input  logic          settled,
  input  logic [8:0]    last_atom,
  // spline packets
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [1279:0] in_packet,
  // result slots
  input  logic          slot_release,
  // engines
  output logic          pkt_valid,
  output logic [255:0]  pkt_data,
  output logic          all_sent
);

  localparam int SLOT_CYCLES = 36;
  localparam int RESULT_SLOTS = 4;

  logic       sending;
  logic [2:0] next_beat;
  logic [5:0] gap;
  logic [9:0] packet_count;
  logic [2:0] slots;
  logic       start;
  logic       final_beat;

  assign all_sent = packet_count == {1'b0, last_atom} + 10'd1;
  assign start = (spread || gather) && settled && in_valid && !sending && gap == '0 && !all_sent && (!gather || slots != '0);
  assign final_beat = sending && next_beat == 3'd4;
  assign in_ready = final_beat;

  // beat sequence
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sending   <= 1'b0;
      pkt_valid <= 1'b0;
      next_beat <= '0;
    end else if (start) begin
      sending   <= 1'b1;
      pkt_valid <= 1'b1;
      next_beat <= 3'd1;
    end else if (sending) begin
      sending   <= !final_beat;
      next_beat <= next_beat + 3'd1;
    end else begin
      pkt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pkt_data <= in_packet[255:0];
    end else if (sending) begin
      pkt_data <= in_packet[256 * next_beat +: 256];
    end
  end

  // spacing and counts
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      gap <= '0;
    end else if (start) begin
      gap <= 6'(SLOT_CYCLES - 1);
    end else if (gap != '0) begin
      gap <= gap - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      packet_count <= '0;
    end else if (final_beat) begin
      packet_count <= packet_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      slots <= 3'(RESULT_SLOTS);
    end else if (gather && start && !slot_release) begin
      slots <= slots - 3'd1;
    end else if (!(gather && start) && slot_release) begin
      slots <= slots + 3'd1;
    end
  end

endmodule

// Atom slots and the row control words behind them. An atom starts when a
// full packet waits and the previous slot has ended. Its slot is seven row
// slots of five cycles and an idle cycle, and a walker names the owned rows
// of the 5 x 5 window in order (jz outer, jy inner). The control word of each
// cycle then runs down a delay line, and every later stage reads its own tap.
module grid_engine_schedule
  import grid_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         phase_change,
  input  logic [1:0]   instance_id,
  input  logic         packet_done,
  input  atom_packet_t packet [2],
  output row_control_t control [CONTROL_DEPTH]
);

  localparam logic [2:0] IDLE_ROW = 3'(ROW_SLOTS);

  // waiting packets
  logic [1:0] pending;
  logic [1:0] pending_base;
  logic       next_buffer;
  logic [2:0] row;
  logic       atom_start;

  assign pending_base = phase_change ? 2'd0 : pending;
  assign atom_start = !phase_change && pending != 2'd0 && row == IDLE_ROW;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 2'd0;
      next_buffer <= 1'b0;
    end else begin
      pending <= pending_base + 2'(packet_done) - 2'(atom_start);
      next_buffer <= phase_change ? 1'b0 : next_buffer ^ atom_start;
    end
  end

  // Rows with jy + jz = residue mod 4 belong to this instance, because the
  // window starts at base - 4 and 8 is a multiple of 4.
  logic [1:0] start_residue;

  assign start_residue = instance_id - packet[next_buffer].base_y[1:0] - packet[next_buffer].base_z[1:0];

  // slot counters and row walker, row 7 being the idle cycle
  logic [2:0] step;
  logic       buffer;
  logic [1:0] residue;
  logic [2:0] jy;
  logic [2:0] jz;
  logic       done;

  always_ff @(posedge clk) begin
    if (rst || phase_change) begin
      row <= IDLE_ROW;
      step <= 3'd0;
    end else if (atom_start) begin
      row <= 3'd0;
      step <= 3'd0;
    end else if (step == 3'(ROW_CYCLES - 1)) begin
      row <= row + 3'd1;
      step <= 3'd0;
    end else if (row != IDLE_ROW) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (atom_start) begin
      buffer <= next_buffer;
      residue <= start_residue;
      jz <= 3'd0;
      jy <= {1'b0, start_residue};
      done <= 1'b0;
    end else if (step == 3'(ROW_CYCLES - 1)) begin
      if (jy == 3'd0) begin
        jy <= 3'd4;
      end else if (jz == 3'd4) begin
        done <= 1'b1;
      end else begin
        jz <= jz + 3'd1;
        jy <= {1'b0, residue - jz[1:0] - 2'd1};
      end
    end
  end

  // control word of this cycle
  row_control_t slot_control;

  always_comb begin
    slot_control.active = row != IDLE_ROW;
    slot_control.owned = row != IDLE_ROW && !done;
    slot_control.first_row = row == 3'd0;
    slot_control.last_row = row == 3'(ROW_SLOTS - 1);
    slot_control.buffer = buffer;
    slot_control.step = step;
    slot_control.jy = jy;
    slot_control.jz = jz;
  end

  // delay line
  row_control_t delayed [CONTROL_DEPTH-1];

  always_ff @(posedge clk) begin
    delayed[0] <= slot_control;
    for (int i = 1; i < CONTROL_DEPTH - 1; i++) begin
      delayed[i] <= delayed[i-1];
    end
    if (rst || phase_change) begin
      for (int i = 0; i < CONTROL_DEPTH - 1; i++) begin
        delayed[i].active <= 1'b0;
        delayed[i].owned <= 1'b0;
      end
    end
  end

  assign control[0] = slot_control;

  for (genvar i = 1; i < CONTROL_DEPTH; i++) begin : g_tap
    assign control[i] = delayed[i-1];
  end

endmodule

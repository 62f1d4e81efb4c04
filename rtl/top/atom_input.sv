// Atom input port. Beats are counted against ATOM_COUNT and paired into one
// 256-bit atom for the frame transform. atom_in_ready is a register that
// falls for one cycle after each beat taken, so that beat is checked before
// another can be taken. That keeps the run's count exact and takes no beat
// past a last flag, at two beats per 36 cycles needed. A last flag out of
// place stops the run, and beats are then discarded up to the sender's next
// last flag.
module atom_input (
  input  logic         clk,
  input  logic         transform_clk,
  input  logic         rst,
  input  logic         spread,
  input  logic         step_start,
  input  logic         flush,
  input  logic         aborting,
  input  logic [8:0]   last_atom,
  // port
  input  logic         atom_in_valid,
  output logic         atom_in_ready,
  input  logic [127:0] atom_in_data,
  input  logic         atom_in_last,
  // frame transform
  output logic         atom_valid,
  input  logic         atom_ready,
  output logic [255:0] atom_data,
  // sequencer
  output logic         framing_error,
  output logic         draining,
  // progress count: toggles for each atom stored
  output logic         atom_event
);

  // port registers
  logic         valid_q;
  logic         ready_q;
  logic [127:0] data_q;
  logic         last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= atom_in_valid;
      ready_q <= atom_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (atom_in_ready) begin
      data_q <= atom_in_data;
      last_q <= atom_in_last;
    end
  end

  // beat count and framing
  logic       beat;
  logic       running;
  logic       running_next;
  logic       draining_next;
  logic       atom_full_next;
  logic [9:0] beat_index;
  logic       final_beat;
  logic       mismatch;

  assign beat = valid_q && ready_q;
  assign final_beat = beat_index == {last_atom, 1'b1};
  assign mismatch = last_q != final_beat;

  always_comb begin
    running_next = running;
    draining_next = draining;
    if (flush) begin
      running_next = 1'b0;
    end else if (spread && step_start) begin
      running_next = 1'b1;
    end else if (beat && running) begin
      running_next = !mismatch && !final_beat;
      draining_next = mismatch && !last_q;
    end
    if (aborting) begin
      draining_next = 1'b0;
    end else if (beat && draining && last_q) begin
      draining_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      draining      <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      running       <= running_next;
      draining      <= draining_next;
      framing_error <= beat && running && mismatch && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (spread && step_start) begin
      beat_index <= '0;
    end else if (beat && running) begin
      beat_index <= beat_index + 10'd1;
    end
  end

  // atom register
  logic store_beat;

  assign store_beat = beat && running && !mismatch && !flush;

  always_comb begin
    atom_full_next = atom_valid;
    if (flush || rst) begin
      atom_full_next = 1'b0;
    end else if (store_beat && beat_index[0]) begin
      atom_full_next = 1'b1;
    end else if (atom_ready) begin
      atom_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    atom_valid <= atom_full_next;
  end

  always_ff @(posedge transform_clk) begin
    if (store_beat && !beat_index[0]) begin
      atom_data[127:0] <= data_q;
    end
    if (store_beat && beat_index[0]) begin
      atom_data[255:128] <= data_q;
    end
  end

  // Progress event: toggles when an atom's second beat is stored, which
  // needs the framing check of that beat to pass. The centre counts the
  // toggles (command_crossing), so no count crosses the top.
  always_ff @(posedge clk) begin
    if (rst) begin
      atom_event <= 1'b0;
    end else if (store_beat && beat_index[0]) begin
      atom_event <= !atom_event;
    end
  end

  // ready
  // atom_in_valid also goes straight to this register, so that ready stays
  // high until a beat is taken, whatever the sender's pattern of offers.
  logic taking;

  assign taking = atom_in_valid && atom_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      atom_in_ready <= 1'b0;
    end else begin
      atom_in_ready <= !taking && (running_next && spread && !atom_full_next || draining_next);
    end
  end

endmodule

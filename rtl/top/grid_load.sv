// Grid load port. Each potential beat is sent with gin_valid to the engine
// that owns its row. grid_in_ready is a register, so it comes from the count
// of beats taken and the one being taken on this edge, and never lets in more
// than the grid's 1,024 beats. Beats offered before the last grid_out beat
// is taken, or outside UNLOAD, WAIT and LOAD, are stale and are discarded
// through their last flag, as are the rest of a stream after a framing
// error. While discarding, ready falls for one cycle after each beat taken,
// so nothing past the sender's last flag is taken.
module grid_load (
  input  logic         clk,
  input  logic         grid_clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         aborting,
  input  logic         waiting,
  input  logic         load,
  input  logic         clearing,
  input  logic         unload_finished,
  input  logic         step_start,
  input  logic         settled,
  // port
  input  logic         grid_in_valid,
  output logic         grid_in_ready,
  input  logic [127:0] grid_in_data,
  input  logic         grid_in_last,
  // engines
  output logic [3:0]   gin_valid,
  output logic [127:0] gin_data,
  // sequencer
  output logic         grid_start,
  output logic         load_complete,
  output logic         framing_error,
  output logic         draining,
  output logic         stale_seen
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
      valid_q <= grid_in_valid;
      ready_q <= grid_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_in_ready) begin
      data_q <= grid_in_data;
      last_q <= grid_in_last;
    end
  end

  // beat count and framing
  logic        beat;
  logic        running;
  logic        running_next;
  logic        draining_next;
  logic        stale;
  logic        stale_next;
  logic        stale_window;
  logic        stale_offer;
  logic        stale_offer_next;
  logic        stale_ready;
  logic        stale_ready_next;
  logic        stale_taken;
  logic        stale_beat;
  logic        taking;
  logic [10:0] beat_index;
  logic [10:0] index_next;
  logic        final_beat;
  logic        mismatch;
  logic        route;

  assign beat = valid_q && ready_q;
  assign final_beat = beat_index == 11'd1023;
  assign mismatch = last_q != final_beat;
  assign route = beat && running && !mismatch && !flush;
  assign grid_start = valid_q && !ready_q && waiting && !stale;

  // stale beats
  // A new stale frame is taken only once an offer has been seen in the
  // window, and ready then stays up until a beat comes, so an offer that is
  // withdrawn is never taken. CLEAR is left out of the window: after an abort
  // the sender has that long to withdraw the rest of its frame. stale holds
  // from a stale beat without the last flag to the one with it.
  assign taking = grid_in_valid && grid_in_ready;
  assign stale_window = !waiting && !load && !clearing && !draining && !unload_finished;
  assign stale_beat = beat && stale_taken;

  always_comb begin
    running_next = running;
    draining_next = draining;
    stale_next = stale;
    index_next = beat_index;
    if (flush) begin
      running_next = 1'b0;
    end else if (load && step_start) begin
      running_next = 1'b1;
      index_next = '0;
    end else if (beat && running) begin
      running_next = !mismatch && !final_beat;
      draining_next = mismatch && !last_q;
      index_next = beat_index + 11'd1;
    end
    if (aborting) begin
      draining_next = 1'b0;
    end else if (beat && draining && last_q) begin
      draining_next = 1'b0;
    end
    if (stale_beat) begin
      stale_next = !last_q;
    end
    stale_offer_next = stale_window && !taking && (stale_offer || valid_q && !ready_q);
    stale_ready_next = stale_next || stale_offer_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      draining      <= 1'b0;
      stale         <= 1'b0;
      stale_offer   <= 1'b0;
      stale_ready   <= 1'b0;
      stale_taken   <= 1'b0;
      framing_error <= 1'b0;
      stale_seen    <= 1'b0;
      load_complete <= 1'b0;
      beat_index    <= '0;
    end else begin
      running       <= running_next;
      draining      <= draining_next;
      stale         <= stale_next;
      stale_offer   <= stale_offer_next;
      stale_ready   <= stale_ready_next && !draining_next;
      stale_taken   <= stale_ready;
      framing_error <= beat && running && mismatch && !flush;
      stale_seen    <= stale_beat;
      beat_index    <= index_next;
      if (load && step_start) begin
        load_complete <= 1'b0;
      end else if (route && final_beat) begin
        load_complete <= 1'b1;
      end
    end
  end

  // ready
  // grid_in_valid also goes straight to this register, so that the beat
  // taken on this edge is counted before it shows and ready otherwise stays
  // high until a beat comes.
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_in_ready <= 1'b0;
    end else if (draining_next || stale_ready_next) begin
      grid_in_ready <= !taking;
    end else begin
      grid_in_ready <= load && settled && running_next && (taking ? index_next < 11'd1023 : !index_next[10]);
    end
  end

  // routing to the owner
  logic [1:0] owner;

  assign owner = beat_index[3:2] + beat_index[7:6];

  always_ff @(posedge grid_clk) begin
    if (rst || flush) begin
      gin_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        gin_valid[k] <= route && owner == 2'(k);
      end
    end
  end

  always_ff @(posedge grid_clk) begin
    if (route) begin
      gin_data <= data_q;
    end
  end

endmodule

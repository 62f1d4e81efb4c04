// Core side of the run command, abort and status crossings, with the run's
// own copy of the configuration.
module command_crossing (
  input  logic         clk,
  input  logic         rst,
  // from the APB side
  input  logic         run_request,
  input  logic         abort_request,
  input  logic         apb_reset_state,
  input  logic [191:0] snapshot_box,
  input  logic [95:0]  snapshot_origin,
  input  logic [9:0]   snapshot_count,
  output logic         run_ack,
  output logic         abort_seen,
  // to and from the sequencer
  input  logic         take,
  input  logic         withdraw,
  output logic         run_pending,
  output logic         command_arrived,
  output logic         abort_event,
  output logic         apb_in_reset,
  output logic [191:0] cfg_box,
  output logic [95:0]  cfg_origin,
  output logic [8:0]   last_atom,
  // status toward the APB side
  input  logic [8:0]   status,
  input  logic         atom_event,
  input  logic         result_event,
  output logic         status_send,
  output logic [29:0]  status_data,
  input  logic         status_ack
);

  // These synchronisers keep running through a core reset, because the
  // toggles below follow the APB side's while the core is in reset.
  logic run_request_synced;
  logic abort_request_synced;
  logic status_ack_synced;

  pme_sync u_run_request_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(run_request),
    .sync_out(run_request_synced)
  );

  pme_sync u_abort_request_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(abort_request),
    .sync_out(abort_request_synced)
  );

  pme_sync u_apb_reset_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(apb_reset_state),
    .sync_out(apb_in_reset)
  );

  pme_sync u_status_ack_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(status_ack),
    .sync_out(status_ack_synced)
  );

  // The APB side follows our toggles for three apb_clk cycles after its
  // reset, so no command is taken until that window has surely passed here.
  localparam int HOLD_CYCLES = 48;

  logic [5:0] hold_count;
  logic       apb_reset_seen;

  always_ff @(posedge clk) begin
    if (apb_in_reset) begin
      hold_count <= 6'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 6'd1;
    end
  end

  assign apb_reset_seen = apb_in_reset || hold_count != '0;

  // run command
  // In a core reset the acknowledgment follows the request, which discards a
  // pending command. While the APB side is in reset, and through the hold
  // after it, the acknowledgment sits at the APB side's reset value of zero,
  // so that a command written in the first transfers after that reset is
  // still seen once the hold ends.
  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      run_ack <= 1'b0;
    end else if (rst || take || withdraw) begin
      run_ack <= run_request_synced;
    end
  end

  assign run_pending = run_request_synced != run_ack && !apb_reset_seen && !rst;

  logic request_seen;

  always_ff @(posedge clk) begin
    request_seen <= run_request_synced;
  end

  assign command_arrived = run_request_synced != request_seen && run_pending;

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_box    <= snapshot_box;
      cfg_origin <= snapshot_origin;
      last_atom  <= 9'(snapshot_count - 10'd1);
    end
  end

  // abort command
  // Held at zero through an APB reset and its hold, like the acknowledgment.
  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      abort_seen <= 1'b0;
    end else begin
      abort_seen <= abort_request_synced;
    end
  end

  assign abort_event = abort_request_synced != abort_seen && !apb_reset_seen && !rst;

  // progress counters
  // Each counts the toggles of its event flop at the source: atoms stored
  // and results sent in the current or last run, cleared when a run starts.
  // An event flop toggles at most every other cycle, so one compare a cycle
  // sees every toggle.
  logic       atom_event_seen;
  logic       result_event_seen;
  logic [9:0] progress_atoms;
  logic [9:0] progress_results;

  always_ff @(posedge clk) begin
    if (rst) begin
      atom_event_seen   <= 1'b0;
      result_event_seen <= 1'b0;
      progress_atoms    <= '0;
      progress_results  <= '0;
    end else begin
      atom_event_seen   <= atom_event;
      result_event_seen <= result_event;
      if (take) begin
        progress_atoms <= '0;
      end else if (atom_event != atom_event_seen) begin
        progress_atoms <= progress_atoms + 10'd1;
      end
      if (take) begin
        progress_results <= '0;
      end else if (result_event != result_event_seen) begin
        progress_results <= progress_results + 10'd1;
      end
    end
  end

  // status sender
  // The word is held while status_send toggles: bits 9:0 are the request
  // seen and the sequencer's status, bits 19:10 and 29:20 the progress
  // counts, all of one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_send <= status_ack_synced;
    end else if (status_send == status_ack_synced) begin
      status_send <= !status_send;
      status_data <= {progress_results, progress_atoms, request_seen, status};
    end
  end

endmodule

// APB register file, run command launch and status copy, on apb_clk.
module apb_regs (
  input  logic         apb_clk,
  input  logic         apb_rst,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // run and abort commands, snapshot held for the core
  output logic         run_request,
  input  logic         run_ack,
  output logic         abort_request,
  input  logic         abort_seen,
  output logic [191:0] snapshot_box,
  output logic [95:0]  snapshot_origin,
  output logic [9:0]   snapshot_count,
  // status from the core
  input  logic         status_send,
  input  logic [29:0]  status_data,
  output logic         status_ack,
  input  logic         core_reset_state
);

  localparam logic [11:0] CTRL_ADDRESS       = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h004;
  localparam logic [11:0] ATOM_COUNT_ADDRESS = 12'h008;
  localparam logic [11:0] PROGRESS_ADDRESS   = 12'h00C;
  localparam logic [11:0] BOX_ADDRESS        = 12'h010;
  localparam logic [11:0] ORIGIN_ADDRESS     = 12'h030;

  // crossings from the core
  // These keep running through an APB reset, because the command toggles
  // below follow the core's while this side is in reset.
  logic run_ack_synced;
  logic abort_seen_synced;
  logic status_send_synced;
  logic core_in_reset;

  pme_sync u_run_ack_sync (
    .clk     (apb_clk),
    .rst     (1'b0),
    .async_in(run_ack),
    .sync_out(run_ack_synced)
  );

  pme_sync u_abort_seen_sync (
    .clk     (apb_clk),
    .rst     (1'b0),
    .async_in(abort_seen),
    .sync_out(abort_seen_synced)
  );

  pme_sync u_status_send_sync (
    .clk     (apb_clk),
    .rst     (1'b0),
    .async_in(status_send),
    .sync_out(status_send_synced)
  );

  pme_sync u_core_reset_sync (
    .clk     (apb_clk),
    .rst     (1'b0),
    .async_in(core_reset_state),
    .sync_out(core_in_reset)
  );

  // address decode
  // A transfer is answered at the end of its setup phase, or in its access
  // phase when that began while this side was still in reset.
  logic       respond;
  logic       write;
  logic       box_hit;
  logic       origin_hit;
  logic [2:0] box_select;
  logic [1:0] origin_select;
  logic       mapped;
  logic       count_refused;
  logic       ctrl_write;

  assign respond = apb_psel && !(apb_penable && apb_pready);
  assign write = respond && apb_pwrite && !apb_rst;
  assign box_select = 3'(apb_paddr[11:2] - BOX_ADDRESS[11:2]);
  assign origin_select = 2'(apb_paddr[11:2] - ORIGIN_ADDRESS[11:2]);
  assign box_hit = apb_paddr >= BOX_ADDRESS && apb_paddr <= BOX_ADDRESS + 12'h014 && apb_paddr[1:0] == 2'b00;
  assign origin_hit = apb_paddr >= ORIGIN_ADDRESS && apb_paddr <= ORIGIN_ADDRESS + 12'h008 && apb_paddr[1:0] == 2'b00;
  assign mapped = apb_paddr == CTRL_ADDRESS || apb_paddr == STATUS_ADDRESS || apb_paddr == ATOM_COUNT_ADDRESS ||
    apb_paddr == PROGRESS_ADDRESS || box_hit || origin_hit;
  assign count_refused = apb_pwrite && apb_paddr == ATOM_COUNT_ADDRESS && (apb_pwdata == 32'd0 || apb_pwdata > 32'd512);
  assign ctrl_write = write && apb_paddr == CTRL_ADDRESS;

  // configuration registers
  logic [31:0] box [6];
  logic [31:0] origin [3];
  logic [9:0]  atom_count;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      box        <= '{default: '0};
      origin     <= '{default: '0};
      atom_count <= 10'd512;
    end else if (write) begin
      if (box_hit) begin
        box[box_select] <= apb_pwdata;
      end
      if (origin_hit) begin
        origin[origin_select] <= apb_pwdata;
      end
      if (apb_paddr == ATOM_COUNT_ADDRESS && !count_refused) begin
        atom_count <= apb_pwdata[9:0];
      end
    end
  end

  // Follow the core's toggles during reset and for three cycles after it,
  // so that an acknowledgment still on its way through the synchroniser is
  // matched before a command can be seen. A CTRL write ends the window.
  logic [1:0] follow_count;
  logic       follow;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      follow_count <= 2'd3;
    end else if (ctrl_write) begin
      follow_count <= '0;
    end else if (follow_count != '0) begin
      follow_count <= follow_count - 2'd1;
    end
  end

  assign follow = apb_rst || follow_count != '0;

  // run and abort commands
  // RUN together with ABORT is an abort alone.
  logic pending;
  logic run_write;
  logic abort_write;

  assign pending = run_request != run_ack_synced;
  assign abort_write = ctrl_write && apb_pwdata[1];
  assign run_write = ctrl_write && apb_pwdata[0] && !apb_pwdata[1] && !pending;

  always_ff @(posedge apb_clk) begin
    if (run_write) begin
      run_request <= !run_request;
    end else if (follow) begin
      run_request <= run_ack_synced;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (abort_write) begin
      abort_request <= !abort_request;
    end else if (follow) begin
      abort_request <= abort_seen_synced;
    end
  end

  // The snapshot has no reset. It changes only with a new run command, and
  // the core reads it while that command is pending.
  always_ff @(posedge apb_clk) begin
    if (run_write) begin
      snapshot_box    <= {box[5], box[4], box[3], box[2], box[1], box[0]};
      snapshot_origin <= {origin[2], origin[1], origin[0]};
      snapshot_count  <= atom_count;
    end
  end

  // status copy
  // Bit 9 of the copy is the core's view of the run request when it was
  // taken. Until it matches, the flags belong to the time before the last
  // run command, which clears them.
  // An APB reset keeps the state field, so that STATUS reads the core's
  // step at once. The flags are dropped, and for four cycles after the reset
  // any copy still on its way carries them as zero, because it may have left
  // the core before the core cleared them.
  logic [9:0] status_copy;
  logic [5:0] status_flags;
  logic [2:0] fresh_count;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_ack  <= 1'b0;
      fresh_count <= 3'd4;
    end else begin
      status_ack <= status_send_synced;
      if (fresh_count != '0) begin
        fresh_count <= fresh_count - 3'd1;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (core_in_reset) begin
      status_copy <= '0;
    end else if (apb_rst) begin
      status_copy[8:3] <= '0;
    end else if (status_send_synced != status_ack) begin
      status_copy[9]   <= status_data[9];
      status_copy[8:3] <= fresh_count != '0 ? '0 : status_data[8:3];
      status_copy[2:0] <= status_data[2:0];
    end
  end

  assign status_flags = status_copy[9] == run_request ? status_copy[8:3] : '0;

  // progress copy
  // Like the state field a copy of core state, but an APB reset clears it:
  // it then reads zero until the first status word after the reset arrives.
  logic [19:0] progress_copy;

  always_ff @(posedge apb_clk) begin
    if (core_in_reset || apb_rst) begin
      progress_copy <= '0;
    end else if (status_send_synced != status_ack) begin
      progress_copy <= status_data[29:10];
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (box_hit) begin
      read_value = box[box_select];
    end else if (origin_hit) begin
      read_value = origin[origin_select];
    end else if (apb_paddr == ATOM_COUNT_ADDRESS) begin
      read_value = {22'd0, atom_count};
    end else if (apb_paddr == STATUS_ADDRESS) begin
      read_value = {22'd0, status_flags, pending && !core_in_reset, status_copy[2:0]};
    end else if (apb_paddr == PROGRESS_ADDRESS) begin
      read_value = {6'd0, progress_copy[19:10], 6'd0, progress_copy[9:0]};
    end
  end

  // response
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond && (!mapped || count_refused);
      apb_prdata  <= respond && !apb_pwrite ? read_value : '0;
    end
  end

endmodule

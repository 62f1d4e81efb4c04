// pme_mesh: SPME multipole spreader and gatherer, top level with the four
// grid_engine partitions.
module pme_mesh (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         atom_in_valid,
  output logic         atom_in_ready,
  input  logic [127:0] atom_in_data,
  input  logic         atom_in_last,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         result_last,
  output logic         grid_out_valid,
  input  logic         grid_out_ready,
  output logic [127:0] grid_out_data,
  output logic         grid_out_last,
  input  logic         grid_in_valid,
  output logic         grid_in_ready,
  input  logic [127:0] grid_in_data,
  input  logic         grid_in_last,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // reset synchronisers
  logic core_reset_synced;
  logic apb_rst;

  pme_reset_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst_out (core_reset_synced)
  );

  pme_reset_sync u_apb_reset_sync (
    .clk     (apb_clk),
    .rst_n_in(apb_rst_n),
    .rst_out (apb_rst)
  );

  // reset stages, engine enables and clock gates
  logic       rst;
  logic [3:0] engine_rst_n;
  logic [3:0] engine_clk_en;
  logic       engine_run;
  logic       transform_enable;
  logic       stream_enable;
  logic       reduce_enable;
  logic       grid_enable;
  logic       transform_clk;
  logic       stream_clk;
  logic       reduce_clk;
  logic       grid_clk;

  clock_reset_control u_clock_reset (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_synced    (core_reset_synced),
    .engine_run      (engine_run),
    .transform_enable(transform_enable),
    .stream_enable   (stream_enable),
    .reduce_enable   (reduce_enable),
    .grid_enable     (grid_enable),
    .rst             (rst),
    .engine_rst_n    (engine_rst_n),
    .engine_clk_en   (engine_clk_en),
    .transform_clk   (transform_clk),
    .stream_clk      (stream_clk),
    .reduce_clk      (reduce_clk),
    .grid_clk        (grid_clk)
  );

  // APB registers
  logic         run_request;
  logic         run_ack;
  logic         abort_request;
  logic         abort_seen;
  logic [191:0] snapshot_box;
  logic [95:0]  snapshot_origin;
  logic [9:0]   snapshot_count;
  logic         status_send;
  logic [29:0]  status_data;
  logic         status_ack;

  apb_regs u_apb_regs (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .run_request     (run_request),
    .run_ack         (run_ack),
    .abort_request   (abort_request),
    .abort_seen      (abort_seen),
    .snapshot_box    (snapshot_box),
    .snapshot_origin (snapshot_origin),
    .snapshot_count  (snapshot_count),
    .status_send     (status_send),
    .status_data     (status_data),
    .status_ack      (status_ack),
    .core_reset_state(rst)
  );

  // command and status crossings
  logic         atom_event;
  logic         result_event;
  logic         take;
  logic         withdraw;
  logic         run_pending;
  logic         command_arrived;
  logic         abort_event;
  logic         apb_in_reset;
  logic [191:0] cfg_box;
  logic [95:0]  cfg_origin;
  logic [8:0]   last_atom;
  logic [8:0]   status;

  command_crossing u_command_crossing (
    .clk            (clk),
    .rst            (rst),
    .run_request    (run_request),
    .abort_request  (abort_request),
    .apb_reset_state(apb_rst),
    .snapshot_box   (snapshot_box),
    .snapshot_origin(snapshot_origin),
    .snapshot_count (snapshot_count),
    .run_ack        (run_ack),
    .abort_seen     (abort_seen),
    .take           (take),
    .withdraw       (withdraw),
    .run_pending    (run_pending),
    .command_arrived(command_arrived),
    .abort_event    (abort_event),
    .apb_in_reset   (apb_in_reset),
    .cfg_box        (cfg_box),
    .cfg_origin     (cfg_origin),
    .last_atom      (last_atom),
    .status         (status),
    .atom_event     (atom_event),
    .result_event   (result_event),
    .status_send    (status_send),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  // sequencer
  logic       atom_framing_error;
  logic       atom_draining;
  logic       all_packets_sent;
  logic       unload_done;
  logic       grid_start;
  logic       grid_framing_error;
  logic       grid_draining;
  logic       stale_grid_seen;
  logic       load_complete;
  logic       results_done;
  logic       spread;
  logic       unload;
  logic       waiting;
  logic       load;
  logic       clearing;
  logic       gather;
  logic       gather_mode;
  logic       step_start;
  logic       settled;
  logic       flush;
  logic       aborting;
  logic [2:0] ctl_phase;

  sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .run_pending       (run_pending),
    .command_arrived   (command_arrived),
    .abort_event       (abort_event),
    .apb_in_reset      (apb_in_reset),
    .take              (take),
    .withdraw          (withdraw),
    .atom_framing_error(atom_framing_error),
    .atom_draining     (atom_draining),
    .all_packets_sent  (all_packets_sent),
    .unload_done       (unload_done),
    .grid_start        (grid_start),
    .grid_framing_error(grid_framing_error),
    .grid_draining     (grid_draining),
    .stale_grid_seen   (stale_grid_seen),
    .load_complete     (load_complete),
    .results_done      (results_done),
    .spread            (spread),
    .unload            (unload),
    .waiting           (waiting),
    .load              (load),
    .clearing          (clearing),
    .gather            (gather),
    .gather_mode       (gather_mode),
    .step_start        (step_start),
    .settled           (settled),
    .flush             (flush),
    .aborting          (aborting),
    .ctl_phase         (ctl_phase),
    .engine_run        (engine_run),
    .transform_enable  (transform_enable),
    .stream_enable     (stream_enable),
    .reduce_enable     (reduce_enable),
    .grid_enable       (grid_enable),
    .status            (status)
  );

  // atom input
  logic         atom_valid;
  logic         atom_ready;
  logic [255:0] atom_data;

  atom_input u_atom_input (
    .clk          (clk),
    .transform_clk(transform_clk),
    .rst          (rst),
    .spread       (spread),
    .step_start   (step_start),
    .flush        (flush),
    .aborting     (aborting),
    .last_atom    (last_atom),
    .atom_in_valid(atom_in_valid),
    .atom_in_ready(atom_in_ready),
    .atom_in_data (atom_in_data),
    .atom_in_last (atom_in_last),
    .atom_valid   (atom_valid),
    .atom_ready   (atom_ready),
    .atom_data    (atom_data),
    .framing_error(atom_framing_error),
    .draining     (atom_draining),
    .atom_event   (atom_event)
  );

  // frame transform
  logic         record_valid;
  logic         record_ready;
  logic [255:0] record_data;
  logic         sums_valid;
  logic         sums_ready;
  logic [639:0] sums_data;
  logic         transform_result_valid;
  logic         transform_result_ready;
  logic [639:0] transform_result;

  frame_transform u_frame_transform (
    .clk          (transform_clk),
    .rst          (rst),
    .flush        (flush),
    .gather       (gather_mode),
    .cfg_box      (cfg_box),
    .cfg_origin   (cfg_origin),
    .setup_request(step_start && spread),
    .setup_done   (),
    .atom_valid   (atom_valid),
    .atom_ready   (atom_ready),
    .atom_data    (atom_data),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .sums_valid   (sums_valid),
    .sums_ready   (sums_ready),
    .sums_data    (sums_data),
    .result_valid (transform_result_valid),
    .result_ready (transform_result_ready),
    .result_data  (transform_result)
  );

  // atom store and spline unit
  logic          stored_valid;
  logic          stored_ready;
  logic [255:0]  stored_record;
  logic          packet_valid;
  logic          packet_ready;
  logic [1279:0] packet;

  atom_store u_atom_store (
    .clk         (stream_clk),
    .rst         (rst),
    .flush       (flush),
    .spread      (spread),
    .gather      (gather),
    .step_start  (step_start),
    .last_atom   (last_atom),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data (record_data),
    .out_valid   (stored_valid),
    .out_ready   (stored_ready),
    .out_record  (stored_record)
  );

  spline_unit u_spline_unit (
    .clk       (stream_clk),
    .rst       (rst),
    .flush     (flush),
    .in_valid  (stored_valid),
    .in_ready  (stored_ready),
    .in_record (stored_record),
    .out_valid (packet_valid),
    .out_ready (packet_ready),
    .out_packet(packet)
  );

  // packet issue
  logic         slot_release;
  logic         pkt_valid;
  logic [255:0] pkt_data;

  packet_issue u_packet_issue (
    .clk         (stream_clk),
    .rst         (rst),
    .flush       (flush),
    .spread      (spread),
    .gather      (gather),
    .step_start  (step_start),
    .settled     (settled),
    .last_atom   (last_atom),
    .in_valid    (packet_valid),
    .in_ready    (packet_ready),
    .in_packet   (packet),
    .slot_release(slot_release),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .all_sent    (all_packets_sent)
  );

  // engines
  logic [3:0]   sum_valid;
  logic [511:0] sum_data;
  logic [3:0]   gout_valid;
  logic [511:0] gout_data;
  logic [3:0]   ctl_credit;
  logic [3:0]   gin_valid;
  logic [127:0] gin_data;

  grid_engine u_engine0 (
    .clk       (clk),
    .rst_n     (engine_rst_n[0]),
    .clk_en    (engine_clk_en[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .ctl_phase (ctl_phase),
    .ctl_id    (2'd0),
    .ctl_credit(ctl_credit[0]),
    .pkt_valid (pkt_valid),
    .pkt_data  (pkt_data),
    .sum_valid (sum_valid[0]),
    .sum_data  (sum_data[127:0]),
    .gout_valid(gout_valid[0]),
    .gout_data (gout_data[127:0]),
    .gin_valid (gin_valid[0]),
    .gin_data  (gin_data)
  );

  grid_engine u_engine1 (
    .clk       (clk),
    .rst_n     (engine_rst_n[1]),
    .clk_en    (engine_clk_en[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .ctl_phase (ctl_phase),
    .ctl_id    (2'd1),
    .ctl_credit(ctl_credit[1]),
    .pkt_valid (pkt_valid),
    .pkt_data  (pkt_data),
    .sum_valid (sum_valid[1]),
    .sum_data  (sum_data[255:128]),
    .gout_valid(gout_valid[1]),
    .gout_data (gout_data[255:128]),
    .gin_valid (gin_valid[1]),
    .gin_data  (gin_data)
  );

  grid_engine u_engine2 (
    .clk       (clk),
    .rst_n     (engine_rst_n[2]),
    .clk_en    (engine_clk_en[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .ctl_phase (ctl_phase),
    .ctl_id    (2'd2),
    .ctl_credit(ctl_credit[2]),
    .pkt_valid (pkt_valid),
    .pkt_data  (pkt_data),
    .sum_valid (sum_valid[2]),
    .sum_data  (sum_data[383:256]),
    .gout_valid(gout_valid[2]),
    .gout_data (gout_data[383:256]),
    .gin_valid (gin_valid[2]),
    .gin_data  (gin_data)
  );

  grid_engine u_engine3 (
    .clk       (clk),
    .rst_n     (engine_rst_n[3]),
    .clk_en    (engine_clk_en[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .ctl_phase (ctl_phase),
    .ctl_id    (2'd3),
    .ctl_credit(ctl_credit[3]),
    .pkt_valid (pkt_valid),
    .pkt_data  (pkt_data),
    .sum_valid (sum_valid[3]),
    .sum_data  (sum_data[511:384]),
    .gout_valid(gout_valid[3]),
    .gout_data (gout_data[511:384]),
    .gin_valid (gin_valid[3]),
    .gin_data  (gin_data)
  );

  // The top's own chain on apb_clk is stitched by the flow.
  assign scan_out[19:16] = '0;

  // reduction: west pair, east pair, centre
  logic         west_valid;
  logic [127:0] west_sum;
  logic         east_valid;
  logic [127:0] east_sum;

  pair_adder u_west_adder (
    .clk         (reduce_clk),
    .rst         (rst),
    .active      (gather),
    .first_valid (sum_valid[0]),
    .first_data  (sum_data[127:0]),
    .second_valid(sum_valid[2]),
    .second_data (sum_data[383:256]),
    .sum_valid   (west_valid),
    .sum_data    (west_sum)
  );

  pair_adder u_east_adder (
    .clk         (reduce_clk),
    .rst         (rst),
    .active      (gather),
    .first_valid (sum_valid[1]),
    .first_data  (sum_data[255:128]),
    .second_valid(sum_valid[3]),
    .second_data (sum_data[511:384]),
    .sum_valid   (east_valid),
    .sum_data    (east_sum)
  );

  centre_sum u_centre_sum (
    .clk       (reduce_clk),
    .rst       (rst),
    .flush     (flush),
    .west_valid(west_valid),
    .west_data (west_sum),
    .east_valid(east_valid),
    .east_data (east_sum),
    .sums_valid(sums_valid),
    .sums_ready(sums_ready),
    .sums_data (sums_data)
  );

  // result stream
  result_stream u_result_stream (
    .clk         (reduce_clk),
    .rst         (rst),
    .flush       (flush),
    .step_start  (step_start),
    .last_atom   (last_atom),
    .in_valid    (transform_result_valid),
    .in_ready    (transform_result_ready),
    .in_result   (transform_result),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .result_last (result_last),
    .slot_release(slot_release),
    .results_done(results_done),
    .result_event(result_event)
  );

  // grid ports
  logic unload_finished;

  grid_unload u_grid_unload (
    .clk           (grid_clk),
    .rst           (rst),
    .flush         (flush),
    .unload        (unload),
    .step_start    (step_start),
    .settled       (settled),
    .ctl_credit    (ctl_credit),
    .gout_valid    (gout_valid),
    .gout_data     (gout_data),
    .grid_out_valid(grid_out_valid),
    .grid_out_ready(grid_out_ready),
    .grid_out_data (grid_out_data),
    .grid_out_last  (grid_out_last),
    .unload_done    (unload_done),
    .unload_finished(unload_finished)
  );

  grid_load u_grid_load (
    .clk            (clk),
    .grid_clk       (grid_clk),
    .rst            (rst),
    .flush          (flush),
    .aborting       (aborting),
    .waiting        (waiting),
    .load           (load),
    .clearing       (clearing),
    .unload_finished(unload_finished),
    .step_start     (step_start),
    .settled        (settled),
    .grid_in_valid  (grid_in_valid),
    .grid_in_ready  (grid_in_ready),
    .grid_in_data   (grid_in_data),
    .grid_in_last   (grid_in_last),
    .gin_valid      (gin_valid),
    .gin_data       (gin_data),
    .grid_start     (grid_start),
    .load_complete  (load_complete),
    .framing_error  (grid_framing_error),
    .draining       (grid_draining),
    .stale_seen     (stale_grid_seen)
  );

endmodule

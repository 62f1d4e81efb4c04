// One of the four hardened grid partitions of pme_mesh. It keeps a quarter of
// the grid (the rows whose y + z is the instance number mod 4) in four register
// file banks and walks its own rows of every broadcast atom on a fixed 36-cycle
// slot, adding charge in spread and summing potential terms in gather. Between
// the atom steps it clears, unloads and loads its banks for the top.
module grid_engine
  import grid_engine_pkg::*;
#(
  parameter int POINTS_PER_CYCLE = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   ctl_phase,
  input  logic [1:0]   ctl_id,
  input  logic         ctl_credit,
  input  logic         pkt_valid,
  input  logic [255:0] pkt_data,
  output logic         sum_valid,
  output logic [127:0] sum_data,
  output logic         gout_valid,
  output logic [127:0] gout_data,
  input  logic         gin_valid,
  input  logic [127:0] gin_data
);

  // Only one point a cycle is built. Any other value names a module that
  // does not exist, which stops elaboration in every tool we use.
  if (POINTS_PER_CYCLE != 1) begin : g_points_per_cycle
    grid_engine_is_built_for_one_point_per_cycle u_unsupported ();
  end

  // clock entry
  logic gated_clk;

  pme_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clk_en),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // fourth reset stage
  logic rst;

  always_ff @(posedge gated_clk) begin
    rst <= ~rst_n;
  end

  // pin registers
  logic [2:0]   ctl_phase_q;
  logic [1:0]   ctl_id_q;
  logic         ctl_credit_q;
  logic         pkt_valid_q;
  logic [255:0] pkt_data_q;
  logic         gin_valid_q;
  logic [127:0] gin_data_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ctl_phase_q  <= PHASE_IDLE;
      ctl_credit_q <= 1'b0;
      pkt_valid_q  <= 1'b0;
      gin_valid_q  <= 1'b0;
    end else begin
      ctl_phase_q  <= ctl_phase;
      ctl_credit_q <= ctl_credit;
      pkt_valid_q  <= pkt_valid;
      gin_valid_q  <= gin_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    ctl_id_q   <= ctl_id;
    pkt_data_q <= pkt_data;
    gin_data_q <= gin_data;
  end

  // step change
  logic [2:0] last_phase;
  logic       phase_change;
  logic       gather;
  logic       packet_phase;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      last_phase <= PHASE_IDLE;
    end else begin
      last_phase <= ctl_phase_q;
    end
  end

  assign phase_change = ctl_phase_q != last_phase;
  assign gather = ctl_phase_q == PHASE_GATHER;
  assign packet_phase = ctl_phase_q == PHASE_SPREAD || gather;

  // packets and atom slots
  atom_packet_t packet [2];
  logic         packet_done;
  row_control_t control [CONTROL_DEPTH];

  grid_engine_packet_buffer u_packet_buffer (
    .clk         (gated_clk),
    .rst         (rst),
    .phase_change(phase_change),
    .beat_valid  (pkt_valid_q && packet_phase),
    .beat_data   (pkt_data_q),
    .packet_done (packet_done),
    .packet      (packet)
  );

  grid_engine_schedule u_schedule (
    .clk         (gated_clk),
    .rst         (rst),
    .phase_change(phase_change),
    .instance_id (ctl_id_q),
    .packet_done (packet_done),
    .packet      (packet),
    .control     (control)
  );

  // row and point arithmetic
  logic signed [26:0] next_row_factor [3];
  logic signed [31:0] row_sum [4];
  logic signed [31:0] increment;
  logic signed [31:0] potential;

  grid_engine_row u_row (
    .clk             (gated_clk),
    .rst             (rst),
    .gather          (gather),
    .phase_change    (phase_change),
    .control         (control),
    .packet          (packet),
    .row_sum         (row_sum),
    .next_row_factor (next_row_factor),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data)
  );

  grid_engine_point u_point (
    .clk             (gated_clk),
    .rst             (rst),
    .gather          (gather),
    .control         (control),
    .packet          (packet),
    .next_row_factor (next_row_factor),
    .potential       (potential),
    .increment       (increment),
    .row_sum         (row_sum)
  );

  // grid banks
  grid_engine_grid u_grid (
    .clk          (gated_clk),
    .rst          (rst),
    .phase        (ctl_phase_q),
    .phase_change (phase_change),
    .point_control(control[READ_TAP]),
    .packet       (packet),
    .increment    (increment),
    .potential    (potential),
    .credit       (ctl_credit_q),
    .load_valid   (gin_valid_q),
    .load_data    (gin_data_q),
    .gout_valid   (gout_valid),
    .gout_data    (gout_data)
  );

endmodule

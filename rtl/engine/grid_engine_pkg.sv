// Phase codes, packet layout and fixed latencies of grid_engine.
package grid_engine_pkg;

  // ctl_phase levels
  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_CLEAR  = 3'd1;
  localparam logic [2:0] PHASE_SPREAD = 3'd2;
  localparam logic [2:0] PHASE_UNLOAD = 3'd3;
  localparam logic [2:0] PHASE_LOAD   = 3'd4;
  localparam logic [2:0] PHASE_GATHER = 3'd5;

  // Packet as stored, bits 1161:0 of the broadcast vector
  typedef struct packed {
    logic [9:0][18:0]           multipole;
    logic [3:0]                 base_z;
    logic [3:0]                 base_y;
    logic [3:0]                 base_x;
    logic [2:0][3:0][4:0][15:0] theta;
  } atom_packet_t;

  localparam int PACKET_BITS = 1162;
  localparam int PACKET_BEATS = 5;
  localparam int SUM_BEATS = 5;
  localparam int ROW_CYCLES = 5;
  localparam int ROW_SLOTS = 7;
  localparam int ATOM_SLOT_CYCLES = ROW_SLOTS * ROW_CYCLES + 1;

  // Row pipeline taps, in cycles after the row slot starts in the scheduler.
  // Each tap is fixed by the registers between two users, so moving one means
  // moving the others with it.
  localparam int SPREAD_LANE_TAP = 4;
  localparam int SPREAD_TERM_TAP = SPREAD_LANE_TAP + 4;
  localparam int SPREAD_POINT_TAP = SPREAD_TERM_TAP + 3;
  localparam int READ_TAP = SPREAD_POINT_TAP + 2;
  localparam int GATHER_THETA_TAP = READ_TAP + 3;
  localparam int GATHER_ACC_TAP = GATHER_THETA_TAP + 3;
  localparam int GATHER_ROW_SUM_TAP = GATHER_ACC_TAP + ROW_CYCLES;
  localparam int GATHER_LANE_TAP = GATHER_ROW_SUM_TAP + 1;
  localparam int GATHER_YZ_TAP = GATHER_LANE_TAP - ROW_CYCLES;
  localparam int RING_TAP = GATHER_LANE_TAP + 4;
  localparam int CONTROL_DEPTH = RING_TAP + 1;

  // Latencies seen by the top, in cycles at the pins. Cycle n is the clock
  // period that ends with rising edge n + 1, so a pin value in cycle n is
  // sampled on that edge and a bank write in cycle n lands on it. A new
  // ctl_phase in cycle n cancels all work of the old step from cycle n + 1 on,
  // and packet, credit and gin beats in cycle n already count for the new step.
  // Out of reset, the phase at the pin in the cycle after rst_n rises counts
  // as a change.

  // ctl_phase turns to CLEAR in cycle n, last clear write in cycle n + CLEAR_CYCLES
  localparam int CLEAR_CYCLES = 1 + 128;

  // ctl_credit in cycle n, gout_valid in cycle n + CREDIT_TO_BEAT
  localparam int CREDIT_TO_BEAT = 5;

  // gin_valid in cycle n, both words written in cycle n + GIN_TO_WRITE
  localparam int GIN_TO_WRITE = 2;

  // packet beat 4 in cycle n, the atom's row slots start in cycle n + PACKET_TO_SLOT
  localparam int PACKET_TO_SLOT = 3;

  // packet beat 4 in cycle n, first sum_valid beat of the atom in cycle n + PACKET_TO_SUM
  localparam int PACKET_TO_SUM = PACKET_TO_SLOT + (ROW_SLOTS - 1) * ROW_CYCLES + RING_TAP + 1;

  // Packet beat 4 in cycle n. The atom's last spread write is in cycle
  // n + 54 at the latest and its last sum beat is at the pin in cycle
  // n + ATOM_DRAIN, so ctl_phase may move on in that cycle.
  localparam int ATOM_DRAIN = PACKET_TO_SUM + SUM_BEATS - 1;

  // x derivative order of term t
  localparam int ORDER_X [20] = '{0, 1, 0, 0, 2, 0, 0, 1, 1, 0, 3, 0, 0, 2, 2, 1, 0, 1, 0, 1};

  // Row control word, one per cycle of a row slot
  typedef struct packed {
    logic       active;
    logic       owned;
    logic       first_row;
    logic       last_row;
    logic       buffer;
    logic [2:0] step;
    logic [2:0] jy;
    logic [2:0] jz;
  } row_control_t;

endpackage

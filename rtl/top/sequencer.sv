// Step sequencer of pme_mesh. It walks a run through SPREAD, UNLOAD, WAIT,
// LOAD and GATHER and every run's end through CLEAR to IDLE, driving the
// engines' ctl_phase level and clock request. A step ends on events from the
// stream units, plus the engines' fixed drain times from grid_engine_pkg, so
// ctl_phase only moves once the engines are idle. A framing error flushes
// every pipeline and waits in DRAIN for the sender's last flag, and an abort
// flushes and goes straight to CLEAR.
module sequencer
  import grid_engine_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  // commands
  input  logic       run_pending,
  input  logic       command_arrived,
  input  logic       abort_event,
  input  logic       apb_in_reset,
  output logic       take,
  output logic       withdraw,
  // unit events
  input  logic       atom_framing_error,
  input  logic       atom_draining,
  input  logic       all_packets_sent,
  input  logic       unload_done,
  input  logic       grid_start,
  input  logic       grid_framing_error,
  input  logic       grid_draining,
  input  logic       stale_grid_seen,
  input  logic       load_complete,
  input  logic       results_done,
  // step levels and pulses
  output logic       spread,
  output logic       unload,
  output logic       waiting,
  output logic       load,
  output logic       clearing,
  output logic       gather,
  output logic       gather_mode,
  output logic       step_start,
  output logic       settled,
  output logic       flush,
  output logic       aborting,
  // engines
  output logic [2:0] ctl_phase,
  output logic       engine_run,
  // clock gate enables
  output logic       transform_enable,
  output logic       stream_enable,
  output logic       reduce_enable,
  output logic       grid_enable,
  // STATUS fields
  output logic [8:0] status
);

  typedef enum logic [2:0] {
    STEP_CLEAR  = 3'd0,
    STEP_IDLE   = 3'd1,
    STEP_SPREAD = 3'd2,
    STEP_UNLOAD = 3'd3,
    STEP_WAIT   = 3'd4,
    STEP_LOAD   = 3'd5,
    STEP_GATHER = 3'd6,
    STEP_DRAIN  = 3'd7
  } step_t;

  // Margins over the package latencies cover the cycle between a step change
  // here and ctl_phase at the pins, and the extra cycle of an engine whose
  // clock is just starting.
  localparam int CLEAR_WAIT  = CLEAR_CYCLES + 4;
  localparam int SPREAD_WAIT = ATOM_DRAIN + 4;
  localparam int LOAD_WAIT   = GIN_TO_WRITE + 4;
  localparam int STOP_WAIT   = 4;

  step_t      step;
  step_t      step_next;
  logic [7:0] timer;
  logic [7:0] timer_next;
  logic       finishing;
  logic       finishing_next;
  logic [1:0] entry_count;
  logic       run_active;
  logic       framing_error;
  logic       abort_now;
  logic       flush_tail;

  assign run_active = step inside {STEP_SPREAD, STEP_UNLOAD, STEP_WAIT, STEP_LOAD, STEP_GATHER};
  assign abort_now = abort_event && (run_active || step == STEP_DRAIN);
  assign framing_error = atom_framing_error || grid_framing_error;

  // An abort withdraws a pending run command in every step, and in IDLE it
  // wins over a command that arrives with it.
  assign withdraw = abort_event;

  // next step
  always_comb begin
    step_next = step;
    timer_next = timer == '0 ? timer : timer - 8'd1;
    finishing_next = finishing;
    take = 1'b0;

    if (abort_now) begin
      step_next = STEP_CLEAR;
      timer_next = 8'(CLEAR_WAIT);
    end else if (framing_error) begin
      step_next = STEP_DRAIN;
      timer_next = 8'(STOP_WAIT);
    end else begin
      case (step)
        STEP_CLEAR: begin
          if (timer == '0) begin
            step_next = STEP_IDLE;
            timer_next = 8'(STOP_WAIT);
          end
        end

        STEP_IDLE: begin
          if (run_pending && !abort_event) begin
            take = 1'b1;
            step_next = STEP_SPREAD;
          end
        end

        STEP_SPREAD: begin
          if (settled && !finishing && all_packets_sent) begin
            finishing_next = 1'b1;
            timer_next = 8'(SPREAD_WAIT);
          end else if (finishing && timer == '0) begin
            step_next = STEP_UNLOAD;
          end
        end

        STEP_UNLOAD: begin
          if (unload_done) begin
            step_next = STEP_WAIT;
            timer_next = 8'(STOP_WAIT);
          end
        end

        STEP_WAIT: begin
          if (grid_start) begin
            step_next = STEP_LOAD;
          end
        end

        STEP_LOAD: begin
          if (settled && !finishing && load_complete) begin
            finishing_next = 1'b1;
            timer_next = 8'(LOAD_WAIT);
          end else if (finishing && timer == '0) begin
            step_next = STEP_GATHER;
          end
        end

        STEP_GATHER: begin
          if (results_done) begin
            step_next = STEP_CLEAR;
            timer_next = 8'(CLEAR_WAIT);
          end
        end

        STEP_DRAIN: begin
          if (!atom_draining && !grid_draining) begin
            step_next = STEP_CLEAR;
            timer_next = 8'(CLEAR_WAIT);
          end
        end

        default: ;
      endcase
    end

    if (step_next != step) begin
      finishing_next = 1'b0;
    end
  end

  // step registers
  always_ff @(posedge clk) begin
    if (rst) begin
      step        <= STEP_CLEAR;
      timer       <= 8'(CLEAR_WAIT);
      finishing   <= 1'b0;
      step_start  <= 1'b0;
      entry_count <= '0;
      flush       <= 1'b0;
      flush_tail  <= 1'b0;
      aborting    <= 1'b0;
      engine_run  <= 1'b1;
      gather_mode <= 1'b0;
    end else begin
      step        <= step_next;
      timer       <= timer_next;
      finishing   <= finishing_next;
      step_start  <= step_next != step;
      flush       <= abort_now || framing_error;
      flush_tail  <= flush;
      aborting    <= abort_now;
      engine_run  <= !(step_next inside {STEP_IDLE, STEP_WAIT, STEP_DRAIN}) || timer_next != '0;
      if (step_next != step) begin
        entry_count <= '0;
      end else if (entry_count != 2'd3) begin
        entry_count <= entry_count + 2'd1;
      end
      if (step_next == STEP_SPREAD) begin
        gather_mode <= 1'b0;
      end else if (step_next == STEP_GATHER) begin
        gather_mode <= 1'b1;
      end
    end
  end

  // engine step level, one cycle behind the step
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_phase <= PHASE_IDLE;
    end else begin
      case (step)
        STEP_CLEAR:  ctl_phase <= PHASE_CLEAR;
        STEP_SPREAD: ctl_phase <= PHASE_SPREAD;
        STEP_UNLOAD: ctl_phase <= PHASE_UNLOAD;
        STEP_LOAD:   ctl_phase <= PHASE_LOAD;
        STEP_GATHER: ctl_phase <= PHASE_GATHER;
        default:     ctl_phase <= PHASE_IDLE;
      endcase
    end
  end

  // step levels
  assign spread = step == STEP_SPREAD;
  assign unload = step == STEP_UNLOAD;
  assign waiting = step == STEP_WAIT;
  assign load = step == STEP_LOAD;
  assign gather = step == STEP_GATHER;
  assign clearing = step == STEP_CLEAR;
  assign settled = entry_count == 2'd3;

  // The gated clocks run for one edge after the flush edge. A port can hand
  // over a beat on the flush edge itself, and the registers that record that
  // handover must clear again before their clock stops, or the next run
  // would start with them set.
  assign transform_enable = spread || gather || flush || flush_tail;
  assign stream_enable = spread || gather || flush || flush_tail;
  assign reduce_enable = gather || flush || flush_tail;
  assign grid_enable = unload || load || flush || flush_tail;

  // run flags
  logic done;
  logic failed;
  logic atom_framing;
  logic grid_framing;
  logic aborted;
  logic stale_grid;

  // Only the APB reset itself clears the flags, not the hold after it that
  // keeps the command toggles back.
  always_ff @(posedge clk) begin
    if (rst || apb_in_reset || take || command_arrived) begin
      done         <= 1'b0;
      failed       <= 1'b0;
      atom_framing <= 1'b0;
      grid_framing <= 1'b0;
      aborted      <= 1'b0;
      stale_grid   <= 1'b0;
    end else begin
      if (step == STEP_GATHER && results_done && !abort_now && !framing_error) begin
        done <= 1'b1;
      end
      if (run_active && (abort_now || framing_error)) begin
        failed <= 1'b1;
      end
      if (stale_grid_seen) begin
        stale_grid <= 1'b1;
      end
      if (atom_framing_error) begin
        atom_framing <= 1'b1;
      end
      if (grid_framing_error) begin
        grid_framing <= 1'b1;
      end
      if (run_active && abort_now) begin
        aborted <= 1'b1;
      end
    end
  end

  assign status = {stale_grid, aborted, grid_framing, atom_framing, failed, done, step};

endmodule

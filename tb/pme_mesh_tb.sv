`timescale 1ns/1ps

// Self-checking top-level testbench of pme_mesh
module pme_mesh_tb;

  import pme_mesh_tb_pkg::*;

  localparam int SLOTS = 2;
  localparam int CONFIG_SLOT_WORDS = 16;
  localparam int ATOM_SLOT_BEATS = 2 * MAX_ATOMS;
  localparam int RESULT_SLOT_BEATS = RESULT_BEATS * MAX_ATOMS;
  localparam logic [127:0] UNFILLED = 128'h5EED_0BAD_5EED_0BAD_5EED_0BAD_5EED_0BAD;

  // Bounded waits on a bench condition, one clk cycle a poll
  `define WAIT_FOR(condition, limit, what) \
    begin \
      int waited_cycles; \
      waited_cycles = 0; \
      while (!(condition)) begin \
        @(posedge clk); \
        waited_cycles++; \
        if (waited_cycles > (limit)) begin \
          bench_abort($sformatf("timeout after %0d cycles waiting for %s (%s)", waited_cycles, what, stream_state())); \
        end \
      end \
    end

  // ---------------------------------------------------------------------------
  // Run options

  string test_name = "workload";
  string case_name [SLOTS] = '{"workload", "small"};
  int unsigned seed = 1;
  real period_ns = 0.943;
  real apb_period_ns = 10.0;
  real apb_phase_ns = 3.37;
  real watchdog_us = 400.0;
  int error_limit = 40;

  function automatic void read_plusargs();
    string text;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($value$plusargs("case=%s", text)) begin
      case_name[0] = text;
    end
    if ($value$plusargs("case2=%s", text)) begin
      case_name[1] = text;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    void'($value$plusargs("apb_phase_ns=%f", apb_phase_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("error_limit=%d", error_limit));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  int cycle = 0;

  // Split each period into whole picoseconds, so that rounding of the two
  // halves does not stretch the period.
  task automatic start_clocks();
    real clk_high;
    real clk_low;
    real apb_high;
    real apb_low;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    apb_high = $floor(apb_period_ns * 500.0) / 1000.0;
    apb_low = $floor(apb_period_ns * 1000.0 + 0.5) / 1000.0 - apb_high;
    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(apb_phase_ns);
        forever begin
          apb_clk = 1'b1;
          #(apb_high) apb_clk = 1'b0;
          #(apb_low);
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Design under test

  logic         rst_n = 1'b0;
  logic         atom_in_valid = 1'b0;
  logic         atom_in_ready;
  logic [127:0] atom_in_data = '0;
  logic         atom_in_last = 1'b0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [127:0] result_data;
  logic         result_last;
  logic         grid_out_valid;
  logic         grid_out_ready = 1'b0;
  logic [127:0] grid_out_data;
  logic         grid_out_last;
  logic         grid_in_valid = 1'b0;
  logic         grid_in_ready;
  logic [127:0] grid_in_data = '0;
  logic         grid_in_last = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  pme_mesh dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .atom_in_valid (atom_in_valid),
    .atom_in_ready (atom_in_ready),
    .atom_in_data  (atom_in_data),
    .atom_in_last  (atom_in_last),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .grid_out_valid(grid_out_valid),
    .grid_out_ready(grid_out_ready),
    .grid_out_data (grid_out_data),
    .grid_out_last (grid_out_last),
    .grid_in_valid (grid_in_valid),
    .grid_in_ready (grid_in_ready),
    .grid_in_data  (grid_in_data),
    .grid_in_last  (grid_in_last),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Errors and the end of a run

  int error_count = 0;
  int grid_beats_checked = 0;
  int result_beats_checked = 0;
  int runs_checked = 0;
  bit bench_done = 1'b0;

  // Errors are counted where they are found and printed by one process, in
  // the same time step. An abort ends the run once the caller next waits.
  // Both keep the inlined copies of these functions small.
  string error_text [$];
  real   error_time [$];
  bit    abort_requested = 1'b0;
  event  error_posted;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_limit + 1) begin
      error_text.push_back(error_count <= error_limit ? message : "later errors are counted, not printed");
      error_time.push_back($realtime);
      -> error_posted;
    end
  endfunction

  function automatic void print_errors();
    while (error_text.size() != 0) begin
      $display("ERROR %0.3f ns: %s", error_time.pop_front(), error_text.pop_front());
    end
  endfunction

  initial begin : error_printer
    forever begin
      @(error_posted);
      print_errors();
    end
  end

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_bench();
    if (bench_done) begin
      return;
    end
    bench_done = 1'b1;
    print_errors();
    $display("SUMMARY test %s: %0d runs checked, %0d grid beats and %0d result beats compared, %0d errors",
             test_name, runs_checked, grid_beats_checked, result_beats_checked, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void bench_abort(string message);
    report_error(message);
    abort_requested = 1'b1;
  endfunction

  initial begin : abort_watch
    wait (abort_requested);
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Random numbers

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic real random_ns(real limit);
    return limit * real'(random_below(1000)) / 1000.0;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ---------------------------------------------------------------------------
  // Test vectors

  logic [31:0]  config_mem    [SLOTS * CONFIG_SLOT_WORDS];
  logic [127:0] atom_mem      [SLOTS * ATOM_SLOT_BEATS];
  logic [127:0] potential_mem [SLOTS * GRID_BEATS];
  logic [127:0] grid_mem      [SLOTS * GRID_BEATS];
  logic [127:0] result_mem    [SLOTS * RESULT_SLOT_BEATS];
  int           atom_count    [SLOTS];

  function automatic int count_unfilled(string file, int first, int count, int kind);
    int missing;
    missing = 0;
    for (int index = first; index < first + count; index++) begin
      case (kind)
        0: missing += (atom_mem[index] === UNFILLED) ? 1 : 0;
        1: missing += (potential_mem[index] === UNFILLED) ? 1 : 0;
        2: missing += (grid_mem[index] === UNFILLED) ? 1 : 0;
        default: missing += (result_mem[index] === UNFILLED) ? 1 : 0;
      endcase
    end
    if (missing != 0) begin
      report_error($sformatf("%s is missing or short: %0d of %0d words not loaded", file, missing, count));
    end
    return missing;
  endfunction

  // Every array is prefilled with a marker first, because a missing or short
  // file is only a warning in some simulators and would leave zeros behind.
  task automatic load_case(int slot);
    string folder;
    int missing;
    folder = {"tests/cases/", case_name[slot], "/"};
    for (int index = 0; index < CONFIG_SLOT_WORDS; index++) begin
      config_mem[slot * CONFIG_SLOT_WORDS + index] = UNFILLED[31:0];
    end
    for (int index = 0; index < ATOM_SLOT_BEATS; index++) begin
      atom_mem[slot * ATOM_SLOT_BEATS + index] = UNFILLED;
    end
    for (int index = 0; index < GRID_BEATS; index++) begin
      potential_mem[slot * GRID_BEATS + index] = UNFILLED;
      grid_mem[slot * GRID_BEATS + index] = UNFILLED;
    end
    for (int index = 0; index < RESULT_SLOT_BEATS; index++) begin
      result_mem[slot * RESULT_SLOT_BEATS + index] = UNFILLED;
    end

    $readmemh({folder, "config.memh"}, config_mem, slot * CONFIG_SLOT_WORDS,
              slot * CONFIG_SLOT_WORDS + CONFIG_SLOT_WORDS - 1);
    missing = 0;
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      if (config_mem[slot * CONFIG_SLOT_WORDS + word] === UNFILLED[31:0]) begin
        missing++;
      end
    end
    atom_count[slot] = int'(config_mem[slot * CONFIG_SLOT_WORDS + 9]);
    if (missing != 0 || atom_count[slot] < 1 || atom_count[slot] > MAX_ATOMS) begin
      bench_abort($sformatf("%sconfig.memh is missing or holds no valid ATOM_COUNT", folder));
      return;
    end

    $readmemh({folder, "atoms.memh"}, atom_mem, slot * ATOM_SLOT_BEATS,
              slot * ATOM_SLOT_BEATS + 2 * atom_count[slot] - 1);
    $readmemh({folder, "potential.memh"}, potential_mem, slot * GRID_BEATS, slot * GRID_BEATS + GRID_BEATS - 1);
    $readmemh({folder, "grid.memh"}, grid_mem, slot * GRID_BEATS, slot * GRID_BEATS + GRID_BEATS - 1);
    $readmemh({folder, "results.memh"}, result_mem, slot * RESULT_SLOT_BEATS,
              slot * RESULT_SLOT_BEATS + RESULT_BEATS * atom_count[slot] - 1);
    missing = 0;
    missing += count_unfilled({folder, "atoms.memh"}, slot * ATOM_SLOT_BEATS, 2 * atom_count[slot], 0);
    missing += count_unfilled({folder, "potential.memh"}, slot * GRID_BEATS, GRID_BEATS, 1);
    missing += count_unfilled({folder, "grid.memh"}, slot * GRID_BEATS, GRID_BEATS, 2);
    missing += count_unfilled({folder, "results.memh"}, slot * RESULT_SLOT_BEATS,
                              RESULT_BEATS * atom_count[slot], 3);
    if (missing != 0) begin
      bench_abort($sformatf("test vectors of case %s are incomplete", case_name[slot]));
    end
    note($sformatf("case %s in slot %0d: %0d atoms", case_name[slot], slot, atom_count[slot]));
  endtask

  function automatic logic [31:0] config_word(int slot, int word);
    return config_mem[slot * CONFIG_SLOT_WORDS + word];
  endfunction

  function automatic logic [127:0] atom_beat(int slot, int beat);
    return atom_mem[slot * ATOM_SLOT_BEATS + beat % (2 * atom_count[slot])];
  endfunction

  // ---------------------------------------------------------------------------
  // Shared stream state

  // Set when the block may drop an offered beat (reset or abort in flight).
  bit withdraw_allowed = 1'b0;
  // Set when every valid and ready output must be low.
  bit core_quiet = 1'b0;
  bit x_check_enable = 1'b0;
  // From power-up until the first reset reaches the core's registers (its
  // synchroniser and the stages behind it, four clk edges; six are allowed),
  // the outputs hold their power-up state and carry no beats.
  bit power_up = 1'b1;
  int power_up_reset_edges = 0;
  // Cycles left in which beats may still cross after a reset or abort.
  int discard_countdown = 0;
  bit discard_senders = 1'b0;
  // Potential beats discarded as stale, and their count when STATUS last
  // cleared STALE_GRID (run command or reset).
  int stale_grid_beats = 0;
  int stale_baseline = 0;
  int last_progress_cycle = 0;

  // Offer patterns of the two input senders
  typedef enum int {
    OFFER_ANY,
    OFFER_EVEN,
    OFFER_FOLLOW
  } offer_t;

  // OFFER_EVEN offers on even cycles only and withdraws the beat on the odd
  // cycle between. OFFER_FOLLOW drives valid from ready of the cycle before.
  function automatic bit offer_allowed(offer_t pattern, logic ready);
    case (pattern)
      OFFER_EVEN:   return cycle % 2 == 0;
      OFFER_FOLLOW: return ready === 1'b1;
      default:      return 1'b1;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Atom sender

  beat_t  atom_queue [$];
  int     atom_gap_percent = 0;
  bit     atom_flush_request = 1'b0;
  bit     atom_window_open = 1'b0;
  int     atom_transfer_count = 0;
  // The sender pauses once this many beats have been taken, -1 never.
  int     atom_stop_at = -1;
  offer_t atom_offer = OFFER_ANY;
  bit     atom_record = 1'b0;
  int atom_transfer_cycle [$];
  real    atom_transfer_time [$];

  // The request is served on the next edge, so a push must wait one more.
  task automatic flush_atoms();
    atom_flush_request = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  function automatic void push_atoms(int slot, int beats, int last_beat);
    beat_t beat;
    for (int index = 0; index < beats; index++) begin
      beat.data = atom_beat(slot, index);
      beat.last = (index == last_beat);
      atom_queue.push_back(beat);
    end
  endfunction

  always @(posedge clk) begin
    if (atom_in_valid && atom_in_ready) begin
      if (!rst_n && discard_countdown == 0) begin
        report_error("atom_in beat taken while rst_n is low");
      end else if (!atom_window_open && discard_countdown == 0) begin
        report_error($sformatf("atom_in beat taken while no run may take atoms (queue holds %0d beats)",
                               atom_queue.size()));
      end
      atom_transfer_count++;
      last_progress_cycle = cycle;
      if (atom_record) begin
        atom_transfer_cycle.push_back(cycle);
        atom_transfer_time.push_back($realtime);
      end
      if (atom_in_last) begin
        atom_window_open = 1'b0;
      end
      if (atom_queue.size() != 0) begin
        void'(atom_queue.pop_front());
      end
    end

    if (atom_flush_request) begin
      atom_queue.delete();
      atom_flush_request = 1'b0;
    end

    if (atom_queue.size() != 0 && random_below(100) >= atom_gap_percent
        && !(atom_stop_at >= 0 && atom_transfer_count >= atom_stop_at)
        && offer_allowed(atom_offer, atom_in_ready)) begin
      atom_in_valid <= 1'b1;
      atom_in_data <= atom_queue[0].data;
      atom_in_last <= atom_queue[0].last;
    end else begin
      atom_in_valid <= 1'b0;
      atom_in_data <= random128();
      atom_in_last <= random32() % 2 == 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Potential sender, standing in for the FFT unit

  beat_t  grid_in_queue [$];
  int     grid_in_gap_percent = 0;
  bit     grid_in_flush_request = 1'b0;
  bit     grid_in_resend_request = 1'b0;
  int     grid_in_resend_slot = 0;
  int     grid_in_hold = 0;
  bit     grid_window_open = 1'b0;
  int     grid_in_transfer_count = 0;
  int     grid_in_stream_index = 0;
  int grid_in_first_cycle = 0;
  int grid_in_last_cycle = 0;

  // The FFT unit answers each complete charge grid with one potential grid,
  // fft_latency cycles after its last beat or after it has sent the one
  // before. A stream first offered before the run's last grid beat, and the
  // rest of one left open by a reset or abort, is stale, and the block
  // discards it through its last flag.
  bit     fft_auto = 1'b1;
  int     fft_latency = 20;
  int     fft_countdown = -1;
  int     fft_slot = 0;
  int     fft_requests [$];
  bit     grid_in_stream_stale = 1'b0;
  bit     grid_in_stream_offered = 1'b0;
  int     grid_in_stop_at = -1;
  offer_t grid_in_offer = OFFER_ANY;
  // One beat offered for a single cycle and then withdrawn, with no stream
  // queued. It is no beat and must change nothing.
  bit     grid_in_brief_request = 1'b0;
  bit     grid_in_brief_live = 1'b0;
  // Set when the FFT unit is told of an abort: it withdraws its offer as soon
  // as the block stops taking it and sends no more of that frame.
  bit     grid_in_withdraw_on_stall = 1'b0;

  function automatic void push_potential(int slot, int beats, int last_beat);
    beat_t beat;
    for (int index = 0; index < beats; index++) begin
      beat.data = potential_mem[slot * GRID_BEATS + index % GRID_BEATS];
      beat.last = (index == last_beat);
      grid_in_queue.push_back(beat);
    end
  endfunction

  always @(posedge clk) begin
    if (grid_in_valid && grid_in_ready && grid_in_brief_live) begin
      report_error("grid_in beat offered for one cycle was taken, the test needs grid_in_ready low there");
    end
    if (grid_in_valid && grid_in_ready && !grid_in_brief_live) begin
      if (!rst_n && discard_countdown == 0) begin
        report_error("grid_in beat taken while rst_n is low");
      end
      grid_in_transfer_count++;
      last_progress_cycle = cycle;
      if (grid_in_stream_index == 0) begin
        grid_in_first_cycle = cycle;
      end
      grid_in_last_cycle = cycle;
      grid_in_stream_index++;
      if (grid_in_stream_stale) begin
        stale_grid_beats++;
      end
      if (grid_in_last) begin
        grid_in_stream_index = 0;
        if (!grid_in_stream_stale) begin
          grid_window_open = 1'b0;
        end
        grid_in_stream_offered = 1'b0;
        grid_in_stream_stale = 1'b0;
      end
      if (grid_in_queue.size() != 0) begin
        void'(grid_in_queue.pop_front());
      end
    end

    if (grid_in_withdraw_on_stall && grid_in_valid && !grid_in_ready) begin
      grid_in_flush_request = 1'b1;
      grid_in_withdraw_on_stall = 1'b0;
    end
    if (grid_in_flush_request) begin
      grid_in_queue.delete();
      grid_in_stream_offered = 1'b0;
      grid_in_stream_stale = 1'b0;
      fft_requests.delete();
      fft_countdown = -1;
      grid_in_flush_request = 1'b0;
    end
    if (grid_in_resend_request) begin
      grid_in_queue.delete();
      push_potential(grid_in_resend_slot, GRID_BEATS, GRID_BEATS - 1);
      grid_in_hold = 6;
      grid_in_resend_request = 1'b0;
    end
    if (fft_countdown < 0 && grid_in_queue.size() == 0 && fft_requests.size() != 0) begin
      fft_slot = fft_requests.pop_front();
      fft_countdown = fft_latency;
    end
    if (fft_countdown == 0) begin
      push_potential(fft_slot, GRID_BEATS, GRID_BEATS - 1);
      fft_countdown = -1;
    end else if (fft_countdown > 0) begin
      fft_countdown--;
    end

    grid_in_brief_live = 1'b0;
    if (grid_in_hold > 0) begin
      grid_in_hold--;
      grid_in_valid <= 1'b0;
      grid_in_data <= random128();
      grid_in_last <= 1'b0;
    end else if (grid_in_brief_request && grid_in_queue.size() == 0) begin
      grid_in_valid <= 1'b1;
      grid_in_data <= random128();
      grid_in_last <= 1'b0;
      grid_in_brief_live = 1'b1;
      grid_in_brief_request = 1'b0;
    end else if (grid_in_queue.size() != 0 && random_below(100) >= grid_in_gap_percent
                 && !(grid_in_stop_at >= 0 && grid_in_transfer_count >= grid_in_stop_at)
                 && (offer_allowed(grid_in_offer, grid_in_ready)
                     || (grid_in_offer == OFFER_FOLLOW && grid_in_stream_index == 0))) begin
      grid_in_valid <= 1'b1;
      grid_in_data <= grid_in_queue[0].data;
      grid_in_last <= grid_in_queue[0].last;
      if (!grid_in_stream_offered) begin
        grid_in_stream_offered = 1'b1;
        grid_in_stream_stale = !grid_window_open;
      end
    end else begin
      grid_in_valid <= 1'b0;
      grid_in_data <= random128();
      grid_in_last <= random32() % 2 == 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Charge grid receiver and checker

  int     gridout_plan [$];
  int     gridout_index = 0;
  int     gridout_grids_done = 0;
  int     gridout_ready_percent = 100;
  int     gridout_stall_per_mille = 0;
  int     gridout_stall_max = 1;
  int     gridout_stall_left = 0;
  bit     gridout_force_low = 1'b0;
  // grid_out_ready stays low while this beat is on offer, -1 never.
  int     gridout_stop_at = -1;
  int gridout_first_cycle = 0;
  int gridout_last_cycle = 0;

  always @(posedge clk) begin
    if (power_up && !rst_n) begin
      power_up_reset_edges++;
      if (power_up_reset_edges >= 6) begin
        power_up = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    int slot;
    logic [127:0] expected;
    if (grid_out_valid && grid_out_ready && !power_up) begin
      last_progress_cycle = cycle;
      if (gridout_plan.size() == 0) begin
        report_error($sformatf("grid_out beat %h with no run expecting one", grid_out_data));
      end else begin
        slot = gridout_plan[0];
        expected = grid_mem[slot * GRID_BEATS + gridout_index];
        grid_beats_checked++;
        if (grid_out_data !== expected) begin
          report_error($sformatf("grid_out beat %0d of case %s: expected %h, seen %h",
                                 gridout_index, case_name[slot], expected, grid_out_data));
        end
        if (grid_out_last !== (gridout_index == GRID_BEATS - 1)) begin
          report_error($sformatf("grid_out beat %0d of case %s: grid_out_last is %b",
                                 gridout_index, case_name[slot], grid_out_last));
        end
        if (gridout_index == 0) begin
          gridout_first_cycle = cycle;
        end
        if (gridout_index == GRID_BEATS - 1) begin
          gridout_last_cycle = cycle;
          gridout_index = 0;
          void'(gridout_plan.pop_front());
          gridout_grids_done++;
          grid_window_open = 1'b1;
          if (fft_auto) begin
            fft_requests.push_back(slot);
          end
        end else begin
          gridout_index++;
        end
      end
    end

    if (gridout_force_low || (gridout_stop_at >= 0 && gridout_index >= gridout_stop_at)) begin
      grid_out_ready <= 1'b0;
    end else if (gridout_stall_left > 0) begin
      gridout_stall_left--;
      grid_out_ready <= 1'b0;
    end else if (gridout_stall_per_mille > 0 && random_below(1000) < gridout_stall_per_mille) begin
      gridout_stall_left = 1 + random_below(gridout_stall_max);
      grid_out_ready <= 1'b0;
    end else begin
      grid_out_ready <= random_below(100) < gridout_ready_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Result receiver and checker

  int     result_plan [$];
  int     result_index = 0;
  int     result_runs_done = 0;
  int     result_beat_count = 0;
  int     result_ready_percent = 100;
  int     result_stall_per_mille = 0;
  int     result_stall_max = 1;
  int     result_stall_left = 0;
  bit     result_force_low = 1'b0;
  // result_ready stays low once this many beats have been taken, -1 never.
  int     result_stop_at = -1;
  bit     result_record = 1'b0;
  bit     result_timing_check = 1'b0;
  int result_first_beat_cycle = 0;
  int result_beat4_cycle [$];

  always @(posedge clk) begin
    int slot;
    int beats;
    logic [127:0] expected;
    if (result_valid && result_ready && !power_up) begin
      last_progress_cycle = cycle;
      result_beat_count++;
      if (result_plan.size() == 0) begin
        report_error($sformatf("result beat %h with no run expecting one", result_data));
      end else begin
        slot = result_plan[0];
        beats = RESULT_BEATS * atom_count[slot];
        expected = result_mem[slot * RESULT_SLOT_BEATS + result_index];
        result_beats_checked++;
        if (result_data !== expected) begin
          report_error($sformatf("result %0d beat %0d of case %s: expected %h, seen %h",
                                 result_index / RESULT_BEATS, result_index % RESULT_BEATS,
                                 case_name[slot], expected, result_data));
        end
        if (result_last !== (result_index == beats - 1)) begin
          report_error($sformatf("result %0d beat %0d of case %s: result_last is %b",
                                 result_index / RESULT_BEATS, result_index % RESULT_BEATS,
                                 case_name[slot], result_last));
        end
        if (result_index % RESULT_BEATS == 0) begin
          result_first_beat_cycle = cycle;
        end
        if (result_index % RESULT_BEATS == RESULT_BEATS - 1) begin
          if (result_timing_check && cycle - result_first_beat_cycle != RESULT_BEATS - 1) begin
            report_error($sformatf("result %0d took %0d cycles with result_ready high, expected 5",
                                   result_index / RESULT_BEATS, cycle - result_first_beat_cycle + 1));
          end
          if (result_record) begin
            result_beat4_cycle.push_back(cycle);
          end
        end
        if (result_index == beats - 1) begin
          result_index = 0;
          void'(result_plan.pop_front());
          result_runs_done++;
        end else begin
          result_index++;
        end
      end
    end

    if (result_force_low || (result_stop_at >= 0 && result_beat_count >= result_stop_at)) begin
      result_ready <= 1'b0;
    end else if (result_stall_left > 0) begin
      result_stall_left--;
      result_ready <= 1'b0;
    end else if (result_stall_per_mille > 0 && random_below(1000) < result_stall_per_mille) begin
      result_stall_left = 1 + random_below(result_stall_max);
      result_ready <= 1'b0;
    end else begin
      result_ready <= random_below(100) < result_ready_percent;
    end
  end

  // Where each stream stands, for timeout messages
  function automatic string stream_state();
    return $sformatf("atoms taken %0d and queued %0d, grid beat %0d, potential beats taken %0d (%0d stale) and queued %0d, result beat %0d",
                     atom_transfer_count, atom_queue.size(), gridout_index, grid_in_transfer_count,
                     stale_grid_beats, grid_in_queue.size(), result_index);
  endfunction

  // ---------------------------------------------------------------------------
  // Progress model

  // ATOMS and RESULTS as the ports show them, counted by the rules of the
  // specification, with a short history, so that a PROGRESS read can be
  // matched with the copy that it may have been given. That copy is a few
  // apb_clk cycles old, and right after an APB reset as old as the reset.
  localparam real PROGRESS_AGE_NS = 80.0;
  localparam real PROGRESS_HISTORY_NS = 2000.0;
  localparam int  ABORT_CYCLES = 40;

  typedef enum int {
    ATOMS_IDLE,
    ATOMS_COUNTING,
    ATOMS_DRAINING
  } atom_phase_t;

  int          progress_atoms = 0;
  int          progress_results = 0;
  int          progress_next_count = ATOM_COUNT_RESET;
  int          progress_count = ATOM_COUNT_RESET;
  int          progress_beat = 0;
  int          progress_result_beats = 0;
  atom_phase_t progress_phase = ATOMS_IDLE;
  // A run is active from its first atom beat, or from a STATUS read that
  // shows it has started, until it ends. A command given while no run is
  // active may be taken at any moment, so zero is then right as well.
  bit          progress_active = 1'b0;
  bit          progress_pending = 1'b0;
  bit          progress_zero_ok = 1'b0;
  bit          progress_minus_ok = 1'b0;
  real         progress_start_time = 0.0;
  real         progress_end_time = 0.0;
  int          progress_abort_countdown = 0;
  real         progress_abort_time = 0.0;
  real         progress_beat_time = 0.0;
  bit          progress_beat_counted = 1'b0;

  // Each entry holds {one less allowed, zero allowed, PROGRESS}.
  real         history_time [$];
  logic [33:0] history_entry [$];

  int  progress_reads = 0;
  real progress_oldest_ns = 0.0;

  // apb_clk edges and reset pin changes, numbered as the specification does
  int  apb_edge_count = 0;
  real apb_edge_time = 0.0;
  int  apb_rise_edge = 0;
  real apb_rise_time = 0.0;
  real apb_fall_time = 0.0;
  int  core_fall_edge = -100;
  real core_fall_time = 0.0;

  function automatic void progress_note();
    real cut;
    history_time.push_back($realtime);
    history_entry.push_back({progress_minus_ok, progress_zero_ok, progress_word(progress_atoms, progress_results)});
    cut = $realtime - PROGRESS_HISTORY_NS;
    if ((!apb_rst_n || apb_rise_time > cut) && apb_fall_time - PROGRESS_AGE_NS < cut) begin
      cut = apb_fall_time - PROGRESS_AGE_NS;
    end
    while (history_time.size() > 1 && history_time[1] < cut) begin
      void'(history_time.pop_front());
      void'(history_entry.pop_front());
    end
  endfunction

  // The core took a run command, so both counts clear.
  function automatic void progress_start();
    progress_phase = ATOMS_COUNTING;
    progress_beat = 0;
    progress_count = progress_next_count;
    progress_atoms = 0;
    progress_results = 0;
    progress_result_beats = 0;
    progress_active = 1'b1;
    progress_pending = 1'b0;
    progress_zero_ok = 1'b0;
    progress_minus_ok = 1'b0;
    progress_beat_counted = 1'b0;
    progress_start_time = $realtime;
    progress_note();
  endfunction

  function automatic void progress_end();
    progress_active = 1'b0;
    progress_end_time = $realtime;
    if (progress_pending) begin
      progress_pending = 1'b0;
      progress_zero_ok = 1'b1;
    end
    progress_note();
  endfunction

  // An early last flag ends the run at that beat, a missing one drains the
  // stream through its next last flag, and neither beat is counted.
  function automatic void progress_atom_beat(logic last);
    if (progress_phase == ATOMS_IDLE) begin
      progress_start();
    end
    progress_beat_time = $realtime;
    progress_beat_counted = 1'b0;
    if (progress_phase == ATOMS_DRAINING) begin
      if (last) begin
        progress_phase = ATOMS_IDLE;
        progress_end();
      end
    end else if (last !== (progress_beat == 2 * progress_count - 1)) begin
      if (last) begin
        progress_phase = ATOMS_IDLE;
        progress_end();
      end else begin
        progress_phase = ATOMS_DRAINING;
      end
    end else begin
      if (progress_beat % 2 == 1) begin
        progress_atoms++;
        progress_beat_counted = 1'b1;
        progress_note();
      end
      if (last) begin
        progress_phase = ATOMS_IDLE;
      end
      progress_beat++;
    end
  endfunction

  function automatic void progress_result_beat(logic last);
    progress_result_beats++;
    if (progress_result_beats % RESULT_BEATS == 0) begin
      progress_results++;
      progress_note();
    end
    if (last === 1'b1) begin
      progress_end();
    end
  endfunction

  // CTRL writes, as the APB master saw them answered
  function automatic void progress_control(logic [31:0] command, real setup_time);
    if (command & CTRL_ABORT) begin
      if (progress_active) begin
        progress_abort_countdown = ABORT_CYCLES;
        progress_abort_time = setup_time;
      end
    end else if (command & CTRL_RUN) begin
      // The core may take a command and start its run before the master
      // has seen the write answered. That run does not leave it pending.
      if (progress_active && progress_start_time < setup_time) begin
        progress_pending = 1'b1;
      end else if (!progress_active && !progress_zero_ok) begin
        progress_zero_ok = 1'b1;
        progress_note();
      end
    end
  endfunction

  // The beat taken in the cycle before the abort takes effect is dropped, so
  // ATOMS may be one less when that beat was a beat 1.
  function automatic void progress_abort_end();
    if (!progress_active) begin
      return;
    end
    progress_minus_ok = progress_beat_counted && progress_beat_time >= progress_abort_time;
    progress_phase = ATOMS_IDLE;
    progress_pending = 1'b0;
    progress_end();
  endfunction

  // STATUS tells when a run with no atom beat yet has started, and when a
  // run that failed on grid_in has ended. Right after an APB reset the copy
  // may be older than the run, so it is not used then.
  function automatic void progress_status(logic [2:0] state, real answered, real apb_rise);
    if (answered < apb_rise + PROGRESS_AGE_NS) begin
      return;
    end
    if (progress_active && progress_phase == ATOMS_IDLE && state == STATE_IDLE
        && answered > progress_start_time + PROGRESS_AGE_NS) begin
      progress_phase = ATOMS_IDLE;
      progress_end();
    end else if (!progress_active && progress_zero_ok && state == STATE_SPREAD
                 && answered > progress_end_time + PROGRESS_AGE_NS) begin
      progress_start();
    end
  endfunction

  initial begin
    progress_note();
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (atom_in_valid && atom_in_ready) begin
        progress_atom_beat(atom_in_last);
      end
      if (result_valid && result_ready && !power_up) begin
        progress_result_beat(result_last);
      end
      if (progress_abort_countdown > 0) begin
        progress_abort_countdown--;
        if (progress_abort_countdown == 0) begin
          progress_abort_end();
        end
      end
    end
  end

  // A core reset clears both counters and discards a pending command.
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_fall_edge = apb_edge_count;
    progress_atoms = 0;
    progress_results = 0;
    progress_phase = ATOMS_IDLE;
    progress_active = 1'b0;
    progress_pending = 1'b0;
    progress_zero_ok = 1'b0;
    progress_minus_ok = 1'b0;
    progress_abort_countdown = 0;
    progress_note();
  end

  always @(negedge apb_rst_n) begin
    apb_fall_time = $realtime;
    progress_pending = 1'b0;
  end

  always @(posedge apb_rst_n) begin
    apb_rise_time = $realtime;
    apb_rise_edge = apb_edge_count;
  end

  always @(posedge apb_clk) begin
    apb_edge_count++;
    apb_edge_time = $realtime;
  end

  // A PROGRESS read, against the counts of the time its copy may come from.
  // A read answered at edge 3 after apb_rst_n rises must read zero, and from
  // edge 5 after rst_n falls no count from before that reset may appear.
  function automatic void check_progress(logic [31:0] value, int after_apb, int after_core, real answered,
                                         real apb_fall, real apb_rise, real core_fall, string what);
    real oldest;
    real age;
    bit extended;
    bit matched;
    logic [33:0] entry;
    progress_reads++;
    if ((value & PROGRESS_UNUSED) != 0) begin
      report_error($sformatf("%s: PROGRESS reads %h, outside its fields", what, value));
    end
    if (after_apb <= 3) begin
      if (value !== 32'h0) begin
        report_error($sformatf("%s: PROGRESS answered at apb_clk edge %0d after apb_rst_n rose reads %s, expected zero",
                               what, after_apb, progress_text(value)));
      end
      return;
    end
    oldest = answered - PROGRESS_AGE_NS;
    extended = 1'b0;
    if (apb_rise > oldest && apb_fall < oldest) begin
      oldest = apb_fall;
      extended = 1'b1;
    end
    if (after_core >= 5 && core_fall > oldest) begin
      oldest = core_fall;
    end
    matched = 1'b0;
    for (int index = history_time.size() - 1; index >= 0 && !matched; index--) begin
      if (history_time[index] <= answered) begin
        entry = history_entry[index];
        if (value == entry[31:0] || (entry[32] && value == 0)
            || (entry[33] && entry[9:0] != 0 && value == entry[31:0] - 1)) begin
          matched = 1'b1;
          age = (index + 1 < history_time.size()) ? answered - history_time[index + 1] : 0.0;
          if (!extended && age > progress_oldest_ns) begin
            progress_oldest_ns = age;
          end
        end
      end
      if (history_time[index] <= oldest) begin
        break;
      end
    end
    if (!matched) begin
      report_error($sformatf("%s: PROGRESS reads %s, the ports give %s (edge %0d after apb_rst_n rose, %0d after rst_n fell)",
                             what, progress_text(value), progress_text(progress_word(progress_atoms, progress_results)),
                             after_apb, after_core));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and abort clean-up

  // Beats may still cross for a few cycles after a reset or an abort, while
  // the block has not seen it yet. After that the expectations of the run in
  // flight are dropped and every output must stay low until the next run.
  always @(posedge clk) begin
    if (discard_countdown > 0) begin
      discard_countdown--;
      if (discard_countdown == 0) begin
        gridout_plan.delete();
        gridout_index = 0;
        result_plan.delete();
        result_index = 0;
        atom_window_open = 1'b0;
        grid_window_open = 1'b0;
        grid_in_stream_stale |= grid_in_stream_offered;
        core_quiet = 1'b1;
        if (discard_senders) begin
          atom_flush_request = 1'b1;
          grid_in_flush_request = 1'b1;
          discard_senders = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output protocol

  logic         previous_grid_out_valid = 1'b0;
  logic         previous_grid_out_ready = 1'b0;
  logic [127:0] previous_grid_out_data = '0;
  logic         previous_grid_out_last = 1'b0;
  logic         previous_result_valid = 1'b0;
  logic         previous_result_ready = 1'b0;
  logic [127:0] previous_result_data = '0;
  logic         previous_result_last = 1'b0;
  int           quiet_error_cycle = -1000;

  always @(posedge clk) begin
    if (!withdraw_allowed) begin
      if (previous_grid_out_valid && !previous_grid_out_ready
          && (grid_out_valid !== 1'b1 || grid_out_data !== previous_grid_out_data
              || grid_out_last !== previous_grid_out_last)) begin
        report_error($sformatf("grid_out beat %0d changed or withdrawn before it was taken", gridout_index));
      end
      if (previous_result_valid && !previous_result_ready
          && (result_valid !== 1'b1 || result_data !== previous_result_data
              || result_last !== previous_result_last)) begin
        report_error($sformatf("result beat %0d changed or withdrawn before it was taken", result_index));
      end
    end
    previous_grid_out_valid = grid_out_valid;
    previous_grid_out_ready = grid_out_ready;
    previous_grid_out_data = grid_out_data;
    previous_grid_out_last = grid_out_last;
    previous_result_valid = result_valid;
    previous_result_ready = result_ready;
    previous_result_data = result_data;
    previous_result_last = result_last;

    if (x_check_enable) begin
      if ($isunknown({atom_in_ready, grid_in_ready, result_valid, grid_out_valid})) begin
        report_error($sformatf("X on a ready or valid output: atom_in_ready %b grid_in_ready %b result_valid %b grid_out_valid %b",
                               atom_in_ready, grid_in_ready, result_valid, grid_out_valid));
      end
      if (result_valid === 1'b1 && $isunknown({result_last, result_data})) begin
        report_error("X on result_data or result_last while result_valid is high");
      end
      if (grid_out_valid === 1'b1 && $isunknown({grid_out_last, grid_out_data})) begin
        report_error("X on grid_out_data or grid_out_last while grid_out_valid is high");
      end
    end

    // grid_in_ready may rise to discard stale potential beats on offer. A
    // violation is reported again only after 64 clean cycles, so that an
    // output that stays or toggles high does not crowd the later errors out
    // of the printed list.
    if (core_quiet && discard_countdown == 0
        && (atom_in_ready !== 1'b0 || (grid_in_ready !== 1'b0 && !(grid_in_queue.size() != 0 && rst_n))
            || result_valid !== 1'b0 || grid_out_valid !== 1'b0)) begin
      if (cycle - quiet_error_cycle > 64) begin
        report_error($sformatf("output active while the block must be quiet: atom_in_ready %b grid_in_ready %b result_valid %b grid_out_valid %b",
                               atom_in_ready, grid_in_ready, result_valid, grid_out_valid));
      end
      quiet_error_cycle = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master

  int      apb_settle = 0;
  real     apb_access_time = 0.0;
  int      apb_wait_limit = 8;

  // Wait states are tolerated only right around an APB reset, while the
  // registers may still be held by their synchroniser. A transfer may go
  // unanswered only while apb_rst_n is low.
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_settle <= 6;
    end else if (apb_settle > 0) begin
      apb_settle <= apb_settle - 1;
    end
    if (x_check_enable && apb_rst_n && $isunknown({apb_pready, apb_pslverr})) begin
      report_error("X on apb_pready or apb_pslverr");
    end
  end

  // The master drives a fixed delay after the rising edge and samples the
  // slave on the falling edge before it. Nonblocking drives from a waiting
  // task can reach the design on the same edge in Verilator.
  localparam real APB_DRIVE_DELAY = 1.0;

  // One process makes every transfer and checks the answer, and the tasks
  // below only hand it a request and wait. Verilator inlines every task call,
  // and with the transfer inlined at each of its hundreds of call sites the
  // bench took a quarter of an hour to compile.
  typedef enum int {
    CHECK_NONE,
    CHECK_OK,
    CHECK_STATUS,
    CHECK_VALUE,
    CHECK_PROGRESS
  } apb_check_t;

  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  apb_check_t  request_check;
  string       request_what;
  int          apb_requests = 0;
  int          apb_answers = 0;
  event        apb_request_posted;
  event        apb_answer_posted;
  logic [31:0] answer_data;
  bit          answer_error;
  bit          answer_responded;
  bit          answer_reset_seen;
  // apb_clk edges from the last apb_rst_n rise and rst_n fall to the edge
  // that answered
  int          answer_after_apb;
  int          answer_after_core;

  task automatic apb_request(bit write, logic [11:0] address, logic [31:0] data, apb_check_t check,
                             string what = "");
    int ticket;
    if (apb_requests != apb_answers) begin
      report_error($sformatf("APB transfer to 0x%03h requested while another is in progress", address));
    end
    request_write = write;
    request_address = address;
    request_data = data;
    request_check = check;
    request_what = what;
    apb_requests++;
    ticket = apb_requests;
    -> apb_request_posted;
    while (apb_answers != ticket) begin
      @(apb_answer_posted);
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit slave_error, output bit responded,
                              output bit reset_seen);
    apb_request(write, address, write_data, CHECK_NONE);
    read_data = answer_data;
    slave_error = answer_error;
    responded = answer_responded;
    reset_seen = answer_reset_seen;
  endtask

  initial begin : apb_master
    string kind;
    logic ready;
    bit settling;
    real setup_time;
    real answered;
    real apb_fall;
    real apb_rise;
    real core_fall;
    forever begin
      while (apb_answers == apb_requests) begin
        @(apb_request_posted);
      end
      kind = request_write ? "write" : "read";
      @(posedge apb_clk);
      #(APB_DRIVE_DELAY);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : random32();
      answer_reset_seen = !apb_rst_n;
      settling = apb_settle > 0;
      setup_time = $realtime;
      @(posedge apb_clk);
      #(APB_DRIVE_DELAY);
      apb_penable = 1'b1;
      answer_reset_seen |= !apb_rst_n;
      settling |= apb_settle > 0;
      answer_responded = 1'b0;
      answer_error = 1'b0;
      answer_data = '0;
      for (int waited = 0; waited < apb_wait_limit && !answer_responded; waited++) begin
        @(negedge apb_clk);
        answer_reset_seen |= !apb_rst_n;
        settling |= apb_settle > 0;
        ready = apb_pready;
        answer_data = apb_prdata;
        answer_error = apb_pslverr;
        if (ready === 1'b1) begin
          answer_after_apb = apb_edge_count - apb_rise_edge;
          answer_after_core = apb_edge_count - core_fall_edge;
          answered = apb_edge_time;
          apb_fall = apb_fall_time;
          apb_rise = apb_rise_time;
          core_fall = core_fall_time;
        end
        @(posedge apb_clk);
        if (ready === 1'b1) begin
          answer_responded = 1'b1;
          apb_access_time = $realtime;
          last_progress_cycle = cycle;
        end else if (waited == 0 && !answer_reset_seen && !settling) begin
          report_error($sformatf("apb_pready low in the access phase of %s 0x%03h", kind, request_address));
        end
      end
      #(APB_DRIVE_DELAY);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      if (!answer_responded) begin
        answer_data = '0;
        answer_error = 1'b0;
        if (!answer_reset_seen) begin
          report_error($sformatf("no apb_pready for %s 0x%03h", kind, request_address));
        end
      end

      // answer checks
      if (request_check != CHECK_NONE && answer_responded && answer_error) begin
        report_error($sformatf("apb_pslverr on %s of 0x%03h", kind, request_address));
      end
      if (request_check != CHECK_NONE && !request_write && answer_responded && $isunknown(answer_data)) begin
        report_error($sformatf("X in apb_prdata on read of 0x%03h", request_address));
      end
      if (request_check == CHECK_STATUS && answer_data[31:10] != 0) begin
        report_error($sformatf("STATUS reads %h, outside its fields", answer_data));
      end
      if (request_check == CHECK_VALUE && answer_data !== request_data) begin
        report_error($sformatf("%s: register 0x%03h reads %h, expected %h", request_what, request_address,
                               answer_data, request_data));
      end
      if (request_check == CHECK_PROGRESS && answer_data !== request_data) begin
        report_error($sformatf("%s: PROGRESS reads %s, expected %s", request_what, progress_text(answer_data),
                               progress_text(request_data)));
      end

      // progress model
      if (answer_responded && !answer_error && request_write && request_address == ADDR_CTRL) begin
        progress_control(request_data, setup_time);
      end
      if (answer_responded && request_check == CHECK_STATUS) begin
        progress_status(answer_data[2:0], answered, apb_rise);
      end
      if (answer_responded && request_check != CHECK_NONE && !request_write && request_address == ADDR_PROGRESS) begin
        check_progress(answer_data, answer_after_apb, answer_after_core, answered, apb_fall, apb_rise, core_fall,
                       request_what);
      end
      apb_answers++;
      -> apb_answer_posted;
    end
  end

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_request(1'b1, address, data, CHECK_OK);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_request(1'b0, address, '0, CHECK_OK);
    data = answer_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    apb_request(1'b0, address, expected, CHECK_VALUE, what);
  endtask

  task automatic read_progress(output logic [31:0] value, input string what);
    apb_request(1'b0, ADDR_PROGRESS, '0, CHECK_OK, what);
    value = answer_data;
  endtask

  task automatic expect_progress(int atoms, int results, string what);
    apb_request(1'b0, ADDR_PROGRESS, progress_word(atoms, results), CHECK_PROGRESS, what);
  endtask

  task automatic write_config(int slot);
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      apb_write(CONFIG_ADDRESS[word], config_word(slot, word));
    end
  endtask

  task automatic check_config(int slot, string what);
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      expect_register(CONFIG_ADDRESS[word], config_word(slot, word), what);
    end
  endtask

  task automatic check_reset_values(string what);
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      expect_register(CONFIG_ADDRESS[word], (word == 9) ? ATOM_COUNT_RESET : 0, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // STATUS

  task automatic read_status(output logic [31:0] status);
    apb_request(1'b0, ADDR_STATUS, '0, CHECK_STATUS);
    status = answer_data;
  endtask

  function automatic string status_text(logic [31:0] status);
    return {state_name(status[2:0]), flag_names(status)};
  endfunction

  function automatic string flag_names(logic [31:0] status);
    string text;
    text = "";
    if (status[STATUS_PENDING]) begin
      text = {text, " PENDING"};
    end
    if (status[STATUS_DONE]) begin
      text = {text, " DONE"};
    end
    if (status[STATUS_FAILED]) begin
      text = {text, " FAILED"};
    end
    if (status[STATUS_ATOM_FRAMING]) begin
      text = {text, " ATOM_FRAMING"};
    end
    if (status[STATUS_GRID_FRAMING]) begin
      text = {text, " GRID_FRAMING"};
    end
    if (status[STATUS_ABORTED]) begin
      text = {text, " ABORTED"};
    end
    if (status[STATUS_STALE_GRID]) begin
      text = {text, " STALE_GRID"};
    end
    return text;
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      0:       return "core";
      1:       return "APB";
      default: return "core and APB";
    endcase
  endfunction

  // STALE_GRID must be clear unless the bench saw a stale potential beat
  // discarded since STATUS last cleared it. If it did, either value is right,
  // because the start of a run clears the bit again.
  function automatic bit flags_match(logic [31:0] status, run_end_t kind);
    return (status & (STATUS_FLAGS & ~STATUS_STALE)) == expected_flags(kind)
           && (!status[STATUS_STALE_GRID] || stale_grid_beats != stale_baseline);
  endfunction

  // A step of a run in progress, read well inside that step. The copy may be
  // a few apb_clk cycles old, so one late read is allowed.
  task automatic expect_state(logic [2:0] state, string what);
    logic [31:0] status;
    read_status(status);
    if (status[2:0] != state) begin
      repeat (4) @(posedge apb_clk);
      read_status(status);
    end
    if (status[2:0] != state || status[STATUS_PENDING] || !flags_match(status, END_NONE)) begin
      report_error($sformatf("%s: STATUS reads %s, expected %s with no flags",
                             what, status_text(status), state_name(state)));
    end
  endtask

  // Poll until the block is in IDLE with no command pending, then check the
  // flags on one further read.
  task automatic wait_idle(output logic [31:0] status, input string what);
    int polls;
    polls = 0;
    read_status(status);
    while (status[2:0] != STATE_IDLE || status[STATUS_PENDING]) begin
      polls++;
      if (polls > 100) begin
        bench_abort($sformatf("%s: block not back in IDLE, STATUS reads %s", what, status_text(status)));
      end
      read_status(status);
    end
    read_status(status);
    if (status[2:0] != STATE_IDLE || status[STATUS_PENDING]) begin
      report_error($sformatf("%s: STATUS left IDLE again: %s", what, status_text(status)));
    end
  endtask

  task automatic wait_run_end(run_end_t kind, string what);
    logic [31:0] status;
    wait_idle(status, what);
    if (!flags_match(status, kind)) begin
      report_error($sformatf("%s: STATUS reads %s, expected %s", what, status_text(status),
                             status_text(expected_flags(kind) | 32'(STATE_IDLE))));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic prepare_run(int slot, bit push_stream);
    if (push_stream) begin
      push_atoms(slot, 2 * atom_count[slot], 2 * atom_count[slot] - 1);
    end
    gridout_plan.push_back(slot);
    result_plan.push_back(slot);
    progress_next_count = atom_count[slot];
    withdraw_allowed = 1'b0;
    core_quiet = 1'b0;
    atom_window_open = 1'b1;
  endtask

  task automatic start_run(int slot, bit push_stream = 1'b1);
    prepare_run(slot, push_stream);
    run_command();
  endtask

  function automatic int run_limit(int slot);
    return 40000 + 400 * atom_count[slot];
  endfunction

  task automatic wait_results(int slot, string what);
    `WAIT_FOR(result_plan.size() == 0 && gridout_plan.size() == 0, run_limit(slot), {what, ": last result"})
  endtask

  task automatic run_case(int slot, string what);
    start_run(slot);
    wait_results(slot, what);
    wait_run_end(END_DONE, what);
    runs_checked++;
  endtask

  // A run that hangs is reported, aborted and cleaned up, so that the test
  // goes on to its later checks. The limit is several times a run at full
  // rate, and far below the bench's watchdog.
  function automatic int hang_limit(int slot);
    return 12000 + 200 * atom_count[slot];
  endfunction

  task automatic end_hung_run(string what);
    logic [31:0] status;
    read_status(status);
    report_error($sformatf("%s: run not complete, STATUS reads %s (%s)", what, status_text(status), stream_state()));
    abort_run();
    `WAIT_FOR(discard_countdown == 0, 100, "abort clean-up")
    wait_idle(status, what);
    atom_flush_request = 1'b1;
    grid_in_flush_request = 1'b1;
    result_stop_at = -1;
    gridout_stop_at = -1;
    atom_stop_at = -1;
    repeat (2) @(posedge clk);
    core_quiet = 1'b0;
  endtask

  task automatic finish_run(int slot, string what);
    int waited;
    waited = 0;
    while ((result_plan.size() != 0 || gridout_plan.size() != 0) && waited < hang_limit(slot)) begin
      @(posedge clk);
      waited++;
    end
    if (result_plan.size() != 0 || gridout_plan.size() != 0) begin
      end_hung_run(what);
    end else begin
      wait_run_end(END_DONE, what);
      runs_checked++;
    end
  endtask

  // Expectations of a run that ended early
  task automatic drop_expectations();
    gridout_plan.delete();
    gridout_index = 0;
    result_plan.delete();
    result_index = 0;
  endtask

  task automatic steady_streams();
    atom_gap_percent = 0;
    grid_in_gap_percent = 0;
    atom_offer = OFFER_ANY;
    grid_in_offer = OFFER_ANY;
    gridout_ready_percent = 100;
    gridout_stall_per_mille = 0;
    gridout_force_low = 1'b0;
    result_ready_percent = 100;
    result_stall_per_mille = 0;
    result_force_low = 1'b0;
    fft_auto = 1'b1;
    fft_latency = 20;
  endtask

  task automatic random_streams();
    atom_gap_percent = 10 + random_below(40);
    grid_in_gap_percent = 10 + random_below(40);
    gridout_ready_percent = 30 + random_below(60);
    gridout_stall_per_mille = 2 + random_below(4);
    gridout_stall_max = 300;
    result_ready_percent = 30 + random_below(60);
    result_stall_per_mille = 5 + random_below(10);
    result_stall_max = 400;
    fft_latency = 1 + random_below(300);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    stale_baseline = stale_grid_beats;
    withdraw_allowed = 1'b1;
    discard_countdown = 8;
  endtask

  // The neighbours are not told, so their frames stay open.
  task automatic abort_run(logic [31:0] command = CTRL_ABORT);
    withdraw_allowed = 1'b1;
    apb_write(ADDR_CTRL, command);
    discard_countdown = 40;
  endtask

  task automatic run_command();
    stale_baseline = stale_grid_beats;
    apb_write(ADDR_CTRL, CTRL_RUN);
  endtask

  // Both domains from power-up or from any state, neighbours included
  task automatic full_reset();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    withdraw_allowed = 1'b1;
    discard_senders = 1'b1;
    discard_countdown = 8;
    stale_baseline = stale_grid_beats;
    #(100.0 + random_ns(10.0));
    apb_rst_n = 1'b1;
    #(random_ns(10.0));
    rst_n = 1'b1;
    `WAIT_FOR(discard_countdown == 0, 100, "reset clean-up")
    repeat (4) @(posedge clk);
    x_check_enable = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    #(random_ns(10.0));
    apb_rst_n = 1'b0;
    stale_baseline = stale_grid_beats;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  // STATUS right after a reset of either domain: flags clear, no command
  task automatic check_status_after_reset(logic [31:0] status, string what, bit idle_only);
    if (status[STATUS_PENDING] || !flags_match(status, END_NONE)
        || (status[2:0] != STATE_IDLE && (idle_only || status[2:0] != STATE_CLEAR))) begin
      report_error($sformatf("%s: STATUS reads %s after a reset", what, status_text(status)));
    end
  endtask

  // Four reads while a count moves. Each must match the ports, and the last
  // must be ahead of the first.
  task automatic watch_progress(bit results, string what);
    logic [31:0] first;
    logic [31:0] value;
    read_progress(first, what);
    repeat (3) begin
      read_progress(value, what);
    end
    if ((results ? value[25:16] <= first[25:16] : value[9:0] <= first[9:0])) begin
      report_error($sformatf("%s: PROGRESS went from %s to %s over four reads", what, progress_text(first),
                             progress_text(value)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: full workload at full rate

  task automatic test_workload();
    logic [31:0] status;
    int count;
    int reference_count;
    int spread_step;
    int gather_step;
    int reference_spread_step;
    int reference_gather_step;
    int first_beat;
    bit measured;
    real accept;
    real gather;
    real idle_start;
    int grid_in_start;

    count = atom_count[0];
    write_config(0);
    check_config(0, "configuration read back");

    fft_latency = 400;
    atom_record = 1'b1;
    result_record = 1'b1;
    result_timing_check = 1'b1;
    grid_in_start = grid_in_transfer_count;
    start_run(0);

    // STATUS and PROGRESS in each step. APB reads leave the core alone, so
    // the figures below do not move.
    `WAIT_FOR(atom_transfer_count >= count, run_limit(0), "the middle of SPREAD")
    expect_state(STATE_SPREAD, "during SPREAD");
    watch_progress(1'b0, "workload, atoms arriving");
    `WAIT_FOR(atom_transfer_count >= 2 * count, run_limit(0), "the last atom")
    repeat (200) @(posedge clk);
    expect_state(STATE_SPREAD, "at the end of SPREAD");
    expect_progress(count, 0, "workload, end of SPREAD");
    `WAIT_FOR(gridout_index >= 400, run_limit(0), "the middle of UNLOAD")
    expect_state(STATE_UNLOAD, "during UNLOAD");
    expect_progress(count, 0, "workload, UNLOAD");
    `WAIT_FOR(gridout_grids_done >= 1, run_limit(0), "the end of UNLOAD")
    repeat (150) @(posedge clk);
    expect_state(STATE_WAIT, "during WAIT");
    expect_progress(count, 0, "workload, WAIT");
    `WAIT_FOR(grid_in_transfer_count >= grid_in_start + 300, run_limit(0), "the middle of LOAD")
    expect_state(STATE_LOAD, "during LOAD");
    expect_progress(count, 0, "workload, LOAD");
    `WAIT_FOR(result_beat_count >= RESULT_BEATS * count / 2, run_limit(0), "the middle of GATHER")
    expect_state(STATE_GATHER, "during GATHER");
    watch_progress(1'b1, "workload, results leaving");

    wait_results(0, "workload");
    wait_run_end(END_DONE, "workload");
    runs_checked++;

    // grid and result rates
    if (gridout_last_cycle - gridout_first_cycle + 1 != GRID_BEATS) begin
      report_error($sformatf("UNLOAD took %0d cycles with grid_out_ready high, expected 1024",
                             gridout_last_cycle - gridout_first_cycle + 1));
    end
    if (grid_in_last_cycle - grid_in_first_cycle + 1 != GRID_BEATS) begin
      report_error($sformatf("LOAD took %0d cycles with grid_in_valid high, expected 1024",
                             grid_in_last_cycle - grid_in_first_cycle + 1));
    end

    // port rates between the 64th and the 448th atom
    measured = 1'b0;
    if (count < 448 || atom_transfer_cycle.size() < 2 * count || result_beat4_cycle.size() < count) begin
      report_error($sformatf("workload case has %0d atoms, the figures need 448 or more", count));
    end else begin
      measured = 1'b1;
      accept = real'(atom_transfer_cycle[2 * 447 + 1] - atom_transfer_cycle[2 * 63 + 1]) / 384.0;
      gather = real'(result_beat4_cycle[447] - result_beat4_cycle[63]) / 384.0;
      $display("FIGURE spread_accept_cycles_per_atom %0.3f", accept);
      $display("FIGURE gather_cycles_per_atom %0.3f", gather);
      $display("FIGURE load_start_ns %0.3f", atom_transfer_time[2 * 63 + 1]);
      $display("FIGURE load_end_ns %0.3f", atom_transfer_time[2 * 447 + 1]);
      $display("FIGURE second_atom_cycles %0d", atom_transfer_cycle[2] - atom_transfer_cycle[0]);
      spread_step = gridout_first_cycle - atom_transfer_cycle[0];
      gather_step = result_beat4_cycle[count - 1] - grid_in_last_cycle;
    end

    // idle window with the clock running
    core_quiet = 1'b1;
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    repeat (2100) @(posedge clk);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    read_status(status);
    if (status[2:0] != STATE_IDLE || !flags_match(status, END_DONE)) begin
      report_error($sformatf("after the idle window STATUS reads %s", status_text(status)));
    end
    expect_progress(count, count, "workload, after the run");

    // Reference run for the spread rate. Atoms are taken twice as fast as the
    // engines spread them, and SPREAD also holds the table setup and the
    // pipeline's fill and drain, which no port shows apart. Those are the same
    // in every run, so the difference of two runs' SPREAD lengths, first atom
    // beat to first grid beat, gives the engines' cycles per atom.
    reference_count = atom_count[1];
    first_beat = atom_transfer_cycle.size();
    write_config(1);
    run_case(1, "reference run");
    if (measured) begin
      if (reference_count >= count || atom_transfer_cycle.size() < first_beat + 2 * reference_count
          || result_beat4_cycle.size() < count + reference_count) begin
        report_error($sformatf("reference run of %0d atoms does not give the spread rate", reference_count));
      end else begin
        reference_spread_step = gridout_first_cycle - atom_transfer_cycle[first_beat];
        reference_gather_step = result_beat4_cycle[count + reference_count - 1] - grid_in_last_cycle;
        $display("FIGURE spread_cycles_per_atom %0.3f",
                 real'(spread_step - reference_spread_step) / real'(count - reference_count));
        note($sformatf("first atom to first grid beat %0d cycles for %0d atoms (%0.2f an atom), %0d for %0d",
                       spread_step, count, real'(spread_step) / real'(count), reference_spread_step, reference_count));
        note($sformatf("last potential beat to last result %0d cycles for %0d atoms (%0.2f an atom), %0d for %0d, %0.3f an atom between them",
                       gather_step, count, real'(gather_step) / real'(count), reference_gather_step, reference_count,
                       real'(gather_step - reference_gather_step) / real'(count - reference_count)));
      end
    end
    expect_progress(reference_count, reference_count, "reference run");
  endtask

  // ---------------------------------------------------------------------------
  // Test: backpressure on every stream

  task automatic test_backpressure();
    int count;

    // random gaps and stalls everywhere
    write_config(0);
    random_streams();
    run_case(0, "random backpressure");
    random_streams();
    run_case(0, "random backpressure, second run");

    // long stalls of the two output streams
    steady_streams();
    write_config(1);
    count = atom_count[1];
    start_run(1);
    `WAIT_FOR(gridout_index >= 517, run_limit(1), "the middle of UNLOAD")
    gridout_force_low = 1'b1;
    repeat (520) @(posedge clk);
    if (grid_out_valid !== 1'b1) begin
      report_error("grid_out_valid low after a 520-cycle stall of grid_out_ready");
    end
    gridout_force_low = 1'b0;
    `WAIT_FOR(result_index >= RESULT_BEATS * (count / 4) + 2, run_limit(1), "the middle of GATHER")
    result_force_low = 1'b1;
    repeat (800) @(posedge clk);
    if (result_valid !== 1'b1) begin
      report_error("result_valid low after an 800-cycle stall of result_ready");
    end
    result_force_low = 1'b0;
    wait_results(1, "result stall");
    wait_run_end(END_DONE, "result stall");
    runs_checked++;

    // senders that withdraw beats in a fixed rhythm
    write_config(0);
    for (int pattern = 0; pattern < 2; pattern++) begin
      atom_offer = (pattern == 0) ? OFFER_EVEN : OFFER_FOLLOW;
      grid_in_offer = (pattern == 0) ? OFFER_EVEN : OFFER_FOLLOW;
      start_run(0);
      finish_run(0, (pattern == 0) ? "atom_in and grid_in offered on even cycles only"
                                   : "atom_in_valid and grid_in_valid following ready one cycle late");
      steady_streams();
    end
    expect_progress(atom_count[0], atom_count[0], "after the rhythmic senders");
  endtask

  // ---------------------------------------------------------------------------
  // Test: registers and the smallest run

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] value;
    bit slave_error;
    bit responded;
    bit reset_seen;
    apb_transfer(write, address, data, value, slave_error, responded, reset_seen);
    if (!responded) begin
      report_error($sformatf("%s: no response", what));
    end else if (!slave_error) begin
      report_error($sformatf("%s: no apb_pslverr", what));
    end
    if (!write && value !== 32'h0) begin
      report_error($sformatf("%s: reads %h, expected zero", what, value));
    end
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] values [CONFIG_WORDS];
    logic [31:0] status;
    logic [31:0] value;
    int count;
    int polls;
    int atoms_start;
    int results_start;

    // reset values
    check_reset_values("reset value");
    expect_register(ADDR_CTRL, 32'h0, "CTRL read");
    read_status(status);
    check_status_after_reset(status, "STATUS after power-up", 1'b1);
    expect_progress(0, 0, "PROGRESS after power-up");

    // PROGRESS and STATUS are read-only, and writes to them are answered
    // without apb_pslverr
    apb_write(ADDR_STATUS, random32());
    apb_write(ADDR_PROGRESS, random32());
    apb_write(ADDR_PROGRESS, 32'hFFFF_FFFF);
    expect_progress(0, 0, "PROGRESS after writes to it");
    read_status(status);
    check_status_after_reset(status, "STATUS after writes to STATUS and PROGRESS", 1'b1);

    // every configuration register holds what was written
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      values[word] = (word == 9) ? 1 + random_below(MAX_ATOMS) : random32();
      apb_write(CONFIG_ADDRESS[word], values[word]);
    end
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      expect_register(CONFIG_ADDRESS[word], values[word], "write and read back");
    end

    // atom count limits
    apb_write(ADDR_ATOM_COUNT, 1);
    expect_register(ADDR_ATOM_COUNT, 1, "ATOM_COUNT 1");
    apb_write(ADDR_ATOM_COUNT, 512);
    expect_register(ADDR_ATOM_COUNT, 512, "ATOM_COUNT 512");
    apb_expect_error(1'b1, ADDR_ATOM_COUNT, 0, "ATOM_COUNT 0");
    expect_register(ADDR_ATOM_COUNT, 512, "ATOM_COUNT after refused 0");
    apb_write(ADDR_ATOM_COUNT, 37);
    apb_expect_error(1'b1, ADDR_ATOM_COUNT, 513, "ATOM_COUNT 513");
    expect_register(ADDR_ATOM_COUNT, 37, "ATOM_COUNT after refused 513");
    apb_expect_error(1'b1, ADDR_ATOM_COUNT, 1023, "ATOM_COUNT 1023");
    expect_register(ADDR_ATOM_COUNT, 37, "ATOM_COUNT after refused 1023");
    values[9] = 37;

    // unmapped addresses
    foreach (unmapped[index]) begin
      apb_expect_error(1'b0, unmapped[index], 0, $sformatf("read of unmapped 0x%03h", unmapped[index]));
      apb_expect_error(1'b1, unmapped[index], random32(), $sformatf("write to unmapped 0x%03h", unmapped[index]));
    end
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      expect_register(CONFIG_ADDRESS[word], values[word], "after writes to unmapped addresses");
    end
    expect_register(ADDR_CTRL, 32'h0, "CTRL read");
    read_status(status);
    check_status_after_reset(status, "STATUS after register writes", 1'b1);

    // A run of one atom. Its counts must hold through the final CLEAR, which
    // a read shows once STATUS has left GATHER.
    write_config(0);
    start_run(0);
    wait_results(0, "one atom");
    read_status(status);
    polls = 0;
    while (status[2:0] == STATE_GATHER && polls < 20) begin
      read_status(status);
      polls++;
    end
    if (status[2:0] != STATE_CLEAR) begin
      report_error($sformatf("one atom: STATUS reads %s after the last result, expected CLEAR", status_text(status)));
    end
    expect_progress(1, 1, "one atom, in the final CLEAR");
    wait_run_end(END_DONE, "one atom");
    runs_checked++;
    expect_progress(1, 1, "one atom, in IDLE");
    check_config(0, "configuration after a run");
    apb_write(ADDR_ATOM_COUNT, 512);
    expect_register(ADDR_ATOM_COUNT, 512, "ATOM_COUNT 512 after a run");
    apb_write(ADDR_PROGRESS, 32'h0);
    expect_progress(1, 1, "one atom, after a write to PROGRESS");

    // The second case runs at full rate, so that its atoms follow each other
    // without a gap in the engines. Writes to PROGRESS while it counts must
    // change nothing.
    write_config(1);
    count = atom_count[1];
    atoms_start = atom_transfer_count;
    results_start = result_beat_count;
    start_run(1);
    `WAIT_FOR(atom_transfer_count >= atoms_start + 6, run_limit(1), "SPREAD")
    apb_write(ADDR_PROGRESS, 32'h0);
    read_progress(value, "after a write to PROGRESS in SPREAD");
    `WAIT_FOR(result_beat_count >= results_start + RESULT_BEATS * count / 2, run_limit(1), "GATHER")
    apb_write(ADDR_PROGRESS, random32());
    read_progress(value, "after a write to PROGRESS in GATHER");
    wait_results(1, case_name[1]);
    wait_run_end(END_DONE, case_name[1]);
    runs_checked++;
    expect_progress(count, count, {case_name[1], ", after the run"});
  endtask

  // ---------------------------------------------------------------------------
  // Test: plain runs of two cases

  task automatic test_cases();
    logic [31:0] status;
    logic [31:0] value;
    int count;
    int atoms_start;
    int results_start;

    write_config(0);
    run_case(0, case_name[0]);
    expect_progress(atom_count[0], atom_count[0], case_name[0]);

    // The sender holds back until STATUS shows SPREAD, and PROGRESS must
    // then read zero, while it read the last run's counts just before.
    write_config(1);
    random_streams();
    count = atom_count[1];
    atoms_start = atom_transfer_count;
    results_start = result_beat_count;
    atom_stop_at = atoms_start;
    expect_progress(atom_count[0], atom_count[0], {case_name[0], ", before the next run command"});
    start_run(1);
    poll_state(STATE_SPREAD, 1'b1, status);
    if (status[2:0] != STATE_SPREAD) begin
      report_error($sformatf("%s: STATUS reads %s after the run command, expected SPREAD", case_name[1],
                             status_text(status)));
    end
    expect_progress(0, 0, {case_name[1], ", SPREAD before the first atom"});
    atom_stop_at = -1;
    `WAIT_FOR(atom_transfer_count >= atoms_start + count, run_limit(1), "the middle of SPREAD")
    read_progress(value, {case_name[1], ", SPREAD"});
    read_progress(value, {case_name[1], ", SPREAD"});
    `WAIT_FOR(result_beat_count >= results_start + RESULT_BEATS * count / 2, run_limit(1), "the middle of GATHER")
    read_progress(value, {case_name[1], ", GATHER"});
    read_progress(value, {case_name[1], ", GATHER"});
    wait_results(1, case_name[1]);
    wait_run_end(END_DONE, case_name[1]);
    runs_checked++;
    expect_progress(count, count, case_name[1]);

    steady_streams();
    write_config(0);
    run_case(0, {case_name[0], " again"});
    expect_progress(atom_count[0], atom_count[0], {case_name[0], " again"});
  endtask

  // ---------------------------------------------------------------------------
  // Test: configuration writes and APB resets during a run

  task automatic test_config_change();
    logic [31:0] status;
    logic [31:0] value;
    int count;
    int atoms_start;
    int grids_start;
    int polls;
    bit differ;

    differ = 1'b0;
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      differ |= config_word(0, word) != config_word(1, word);
    end
    if (!differ) begin
      report_error("the two cases of this test have the same configuration");
    end

    count = atom_count[0];
    fft_latency = 1500;
    write_config(0);
    atoms_start = atom_transfer_count;
    grids_start = gridout_grids_done;
    start_run(0);

    // new values and an APB reset while spreading
    `WAIT_FOR(atom_transfer_count >= atoms_start + 4, run_limit(0), "the start of SPREAD")
    write_config(1);
    apb_reset_pulse(60.0);
    check_reset_values("registers after an APB reset in SPREAD");
    write_config(1);
    read_progress(value, "after an APB reset in SPREAD");

    // held across SPREAD to UNLOAD
    `WAIT_FOR(atom_queue.size() <= 2, run_limit(0), "the last atom")
    apb_rst_n = 1'b0;
    `WAIT_FOR(gridout_index >= 1 || gridout_grids_done > grids_start, run_limit(0), "the first grid beat")
    repeat (20) @(posedge clk);
    apb_rst_n = 1'b1;
    write_config(1);
    read_progress(value, "after an APB reset held across a step boundary");

    // held across UNLOAD to WAIT
    `WAIT_FOR(gridout_index >= 1000 || gridout_grids_done > grids_start, run_limit(0), "the end of UNLOAD")
    apb_rst_n = 1'b0;
    `WAIT_FOR(gridout_grids_done > grids_start, run_limit(0), "the last grid beat")
    repeat (60) @(posedge clk);
    apb_rst_n = 1'b1;
    write_config(1);
    read_progress(value, "after an APB reset held across a step boundary");

    // held across WAIT to LOAD
    if (grid_in_stream_index != 0) begin
      report_error("LOAD started before the potential was offered");
    end
    #(random_ns(10.0));
    apb_rst_n = 1'b0;
    `WAIT_FOR(grid_in_stream_index >= 20, run_limit(0), "the start of LOAD")
    apb_rst_n = 1'b1;
    write_config(1);
    read_progress(value, "after an APB reset held across a step boundary");

    // held across LOAD to GATHER
    `WAIT_FOR(grid_in_stream_index >= 1000 || result_index > 0, run_limit(0), "the end of LOAD")
    apb_rst_n = 1'b0;
    `WAIT_FOR(result_index >= 1 || result_plan.size() == 0, run_limit(0), "the first result")
    repeat (20) @(posedge clk);
    apb_rst_n = 1'b1;
    read_progress(value, "after an APB reset held across LOAD to GATHER");

    // held across GATHER, CLEAR and IDLE
    `WAIT_FOR(result_index >= RESULT_BEATS * count - 3 || result_plan.size() == 0, run_limit(0), "the last result")
    apb_rst_n = 1'b0;
    `WAIT_FOR(result_plan.size() == 0, run_limit(0), "the end of the run")
    repeat (400) @(posedge clk);
    #(random_ns(10.0));
    apb_rst_n = 1'b1;
    runs_checked++;

    // The run ended while the APB side was in reset, so DONE may read either
    // way. Only the state and the other flags are checked here.
    wait_idle(status, "run ended during an APB reset");
    if ((status & (STATUS_FLAGS & ~(32'h1 << STATUS_DONE))) != 0) begin
      report_error($sformatf("run ended during an APB reset: STATUS reads %s", status_text(status)));
    end
    check_reset_values("registers after the last APB reset");
    expect_progress(count, count, "run ended during an APB reset");

    // the new values take effect in the next run
    write_config(1);
    check_config(1, "new configuration");
    atoms_start = atom_transfer_count;
    start_run(1);

    // A run command in SPREAD stays pending and a second one is ignored. Its
    // snapshot must not reach the atoms still to come in this run.
    `WAIT_FOR(atom_transfer_count >= atoms_start + 16, run_limit(1), "SPREAD of the second run")
    write_config(0);
    run_command();
    polls = 0;
    read_status(status);
    while (!status[STATUS_PENDING] && polls < 4) begin
      read_status(status);
      polls++;
    end
    if (!status[STATUS_PENDING]) begin
      report_error($sformatf("run command during a run: STATUS reads %s, expected PENDING", status_text(status)));
    end
    read_progress(value, "run command pending in SPREAD");
    apb_write(ADDR_CTRL, CTRL_RUN);
    `WAIT_FOR(!atom_window_open, run_limit(1), "the last atom of the second run")
    prepare_run(0, 1'b1);
    `WAIT_FOR(result_plan.size() <= 1, run_limit(1), "the last result of the second run")
    read_progress(value, "end of the second run, command pending");
    read_progress(value, "end of the second run, command pending");
    wait_results(1, "second and third runs");
    wait_run_end(END_DONE, "pending run");
    runs_checked += 2;

    // nothing more starts
    core_quiet = 1'b1;
    push_atoms(0, 2, 1);
    repeat (400) @(posedge clk);
    if (atom_queue.size() != 2) begin
      report_error("a run started from a run command given while one was pending");
    end
    read_status(status);
    if (status[2:0] != STATE_IDLE || status[STATUS_PENDING] || !flags_match(status, END_DONE)) begin
      report_error($sformatf("after the pending run STATUS reads %s", status_text(status)));
    end
    expect_progress(count, count, "after the pending run");
    flush_atoms();
  endtask

  // ---------------------------------------------------------------------------
  // Test: core reset in the middle of traffic, neighbours not reset

  int lost_run_commands = 0;
  int discarded_streams = 0;

  // A run that either completes or fails, seen from the result stream and
  // STATUS. DONE and FAILED are cleared at the run start, so a failed end is
  // not mistaken for the previous run's.
  task automatic wait_outcome(int slot, string what, output run_end_t outcome);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      if (result_plan.size() == 0 && gridout_plan.size() == 0) begin
        wait_run_end(END_DONE, what);
        outcome = END_DONE;
        return;
      end
      read_status(status);
      if (status[2:0] == STATE_IDLE && !status[STATUS_PENDING] && status[STATUS_FAILED]) begin
        read_status(status);
        if (status[STATUS_ABORTED]) begin
          outcome = END_ABORTED;
        end else if (status[STATUS_GRID_FRAMING]) begin
          outcome = END_GRID_FRAMING;
        end else begin
          outcome = END_ATOM_FRAMING;
        end
        if (!flags_match(status, outcome)) begin
          report_error($sformatf("%s: STATUS reads %s", what, status_text(status)));
        end
        return;
      end
      repeat (64) @(posedge clk);
      waited += 96;
      if (waited > run_limit(slot)) begin
        bench_abort($sformatf("%s: run neither completed nor failed, STATUS reads %s", what, status_text(status)));
      end
    end
  endtask

  function automatic void check_end(run_end_t seen, run_end_t expected, string what);
    if (seen != expected) begin
      report_error($sformatf("%s: run ended with %s, expected %s", what,
                             status_text(expected_flags(seen) | 32'(STATE_IDLE)),
                             status_text(expected_flags(expected) | 32'(STATE_IDLE))));
    end
  endfunction

  task automatic core_reset_scenario(int scenario);
    logic [31:0] status;
    int count;
    int atoms_start;
    int stale_atoms;
    int stale_potential;
    int taken_at_release;
    int release_cycle;
    bit run_first;
    bit taken;
    int polls;
    int target;
    real reset_time;
    run_end_t outcome;
    string what;

    count = atom_count[0];
    atoms_start = atom_transfer_count;
    if (scenario == 8) begin
      gridout_ready_percent = 50;
      gridout_stall_per_mille = 5;
      gridout_stall_max = 40;
    end
    start_run(0);

    // Reset point. At a beat position the stream pauses right after that
    // beat, so that the block is reset while waiting for the next one.
    case (scenario)
      0: begin
        what = "after beat 0 of atom 5";
        atom_stop_at = atoms_start + 11;
        `WAIT_FOR(atom_transfer_count >= atom_stop_at, run_limit(0), what)
        repeat (1 + random_below(8)) @(posedge clk);
      end
      1: begin
        what = "after beat 1 of atom 7";
        atom_stop_at = atoms_start + 16;
        `WAIT_FOR(atom_transfer_count >= atom_stop_at, run_limit(0), what)
        repeat (1 + random_below(8)) @(posedge clk);
      end
      2, 3, 4, 5, 6: begin
        what = $sformatf("after beat %0d of result 2", scenario - 2);
        result_stop_at = result_beat_count + 2 * RESULT_BEATS + scenario - 1;
        `WAIT_FOR(result_beat_count >= result_stop_at, run_limit(0), what)
        repeat (1 + random_below(8)) @(posedge clk);
      end
      11: begin
        what = "after result 2, with reads during the reset";
        result_stop_at = result_beat_count + 3 * RESULT_BEATS;
        `WAIT_FOR(result_beat_count >= result_stop_at, run_limit(0), what)
        repeat (1 + random_below(8)) @(posedge clk);
      end
      12: begin
        what = "after beat 1 of atom 7, with reads during the reset";
        atom_stop_at = atoms_start + 16;
        `WAIT_FOR(atom_transfer_count >= atom_stop_at, run_limit(0), what)
        repeat (1 + random_below(8)) @(posedge clk);
      end
      7, 8: begin
        target = 10 + random_below(1000);
        what = $sformatf("in UNLOAD after grid beat %0d", target);
        `WAIT_FOR(gridout_index >= target, run_limit(0), what)
      end
      default: begin
        target = 10 + random_below(1000);
        what = $sformatf("in LOAD after potential beat %0d", target);
        `WAIT_FOR(grid_in_stream_index >= target, run_limit(0), what)
      end
    endcase
    what = $sformatf("core reset %s", what);
    #(random_ns(period_ns));
    core_reset_assert();
    reset_time = $realtime;
    if (scenario < 11) begin
      #(40.0 + random_ns(40.0));
    end else begin
      // A read set up after edge 4 is answered at edge 5 after rst_n fell,
      // from where PROGRESS must read zero. The reset then lasts 80 ns.
      repeat (3) @(posedge apb_clk);
      expect_progress(0, 0, {what, ", answered at edge 5 in the reset"});
      if (answer_after_core != 5) begin
        report_error($sformatf("%s: the read in the reset was answered at edge %0d, expected 5", what,
                               answer_after_core));
      end
      #(reset_time + 80.0 - $realtime);
    end

    // The neighbours carry on. The next run's atoms queue up behind whatever
    // the atom sender still holds, so a beat is on offer from the first cycle.
    steady_streams();
    atom_stop_at = -1;
    result_stop_at = -1;
    stale_atoms = atom_queue.size();
    stale_potential = grid_in_queue.size();
    push_atoms(0, 2 * count, 2 * count - 1);
    taken_at_release = atom_transfer_count;
    rst_n = 1'b1;
    release_cycle = cycle;

    // an APB access in the first apb_clk cycle, then PROGRESS, which must
    // read zero until the next run counts
    run_first = scenario % 2 == 1 && scenario < 11;
    if (scenario >= 11) begin
      expect_progress(0, 0, {what, ", first read after the reset"});
    end
    if (run_first) begin
      prepare_run(0, 1'b0);
      run_command();
    end else begin
      read_status(status);
      check_status_after_reset(status, what, 1'b0);
    end
    expect_progress(0, 0, {what, ", after the reset"});

    // nothing is taken while the grid clears
    `WAIT_FOR(cycle >= release_cycle + CLEAR_CYCLES, 1000, "the end of CLEAR")
    if (atom_transfer_count != taken_at_release) begin
      report_error($sformatf("%s: atom beat of the next run taken within %0d cycles after the reset ended",
                             what, cycle - release_cycle));
    end
    if (!run_first) begin
      wait_idle(status, what);
      check_status_after_reset(status, what, 1'b1);
      prepare_run(0, 1'b0);
      run_command();
    end else begin
      // A command written while the APB side still sees the core reset may be
      // cleared by it. It must then read as not pending, never stuck.
      repeat (200) @(posedge clk);
      polls = 0;
      taken = 1'b0;
      while (!taken && polls < 20) begin
        read_status(status);
        taken = status[2:0] != STATE_IDLE || (status & (STATUS_FLAGS & ~STATUS_STALE)) != 0
                || atom_transfer_count != taken_at_release;
        if (!taken && !status[STATUS_PENDING]) begin
          lost_run_commands++;
          note($sformatf("%s: run command in the first APB cycle after the reset was dropped", what));
          run_command();
          taken = 1'b1;
        end
        polls++;
      end
      if (!taken) begin
        report_error($sformatf("%s: run command pending but never taken, STATUS %s", what, status_text(status)));
      end
    end

    // Stale atoms are caught by framing and the run after is correct. A stale
    // potential is discarded and this run is correct.
    if (stale_atoms > 0) begin
      wait_outcome(0, what, outcome);
      check_end(outcome, END_ATOM_FRAMING, {what, ", stale atoms"});
      if (atom_queue.size() != 2 * count) begin
        report_error($sformatf("%s: %0d beats of the next stream taken after the stale last",
                               what, 2 * count - atom_queue.size()));
      end
      // the stale last flag falls on beat 0 or 1 of atom (stale_atoms - 1) / 2
      expect_progress((stale_atoms - 1) / 2, 0, {what, ", stale atoms"});
      drop_expectations();
      run_case_queued(0, {what, ", run after the framing error"});
    end else begin
      if (stale_potential > 0) begin
        discarded_streams++;
      end
      wait_results(0, what);
      wait_run_end(END_DONE, {what, ", next run"});
      runs_checked++;
    end
    expect_progress(count, count, {what, ", last run"});
  endtask

  task automatic run_case_queued(int slot, string what);
    start_run(slot, 1'b0);
    wait_results(slot, what);
    wait_run_end(END_DONE, what);
    runs_checked++;
  endtask

  task automatic test_core_reset();
    write_config(0);
    for (int scenario = 0; scenario < 13; scenario++) begin
      core_reset_scenario(scenario);
    end
    if (lost_run_commands != 0) begin
      note($sformatf("%0d run commands given right after a core reset were dropped and given again",
                     lost_run_commands));
    end
    if (discarded_streams != 0) begin
      note($sformatf("%0d stale potential streams left by a core reset were discarded", discarded_streams));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: APB reset in the middle of traffic

  task automatic apb_reset_and_check(int step);
    logic [31:0] value;
    logic [31:0] status;
    apb_reset_pulse(30.0 + random_ns(60.0));
    case (step % 3)
      0: begin
        apb_read(ADDR_ATOM_COUNT, value);
        if (value !== ATOM_COUNT_RESET) begin
          report_error($sformatf("first read after an APB reset: ATOM_COUNT reads %h", value));
        end
      end
      1: begin
        value = random32();
        apb_write(ADDR_BOX_R12, value);
        expect_register(ADDR_BOX_R12, value, "first write after an APB reset");
        apb_write(ADDR_BOX_R12, 0);
      end
      default: begin
        read_status(status);
        if (status[STATUS_PENDING] || !flags_match(status, END_NONE)) begin
          report_error($sformatf("first read after an APB reset: STATUS reads %s", status_text(status)));
        end
      end
    endcase
  endtask

  // Poll STATUS for up to a microsecond until STATE is, or is no longer, the
  // given step.
  task automatic poll_state(logic [2:0] state, bit equal, output logic [31:0] status);
    real give_up;
    give_up = $realtime + 1000.0;
    read_status(status);
    while ((status[2:0] == state) != equal && $realtime < give_up) begin
      read_status(status);
    end
  endtask

  // A CTRL write whose setup phase starts on the (delay + 1)th apb_clk edge
  // after apb_rst_n rises. RUN is written in IDLE and must start a run, ABORT
  // in SPREAD of that run and must end it. No atoms are offered, so the run
  // waits in SPREAD. A lost command is reported and given again, so that
  // the sweep goes on.
  task automatic command_after_apb_reset(bit abort, int delay);
    logic [31:0] status;
    logic [31:0] unused;
    bit slave_error;
    bit responded;
    bit reset_seen;
    bit accepted;
    real rise_time;
    real answer_ns;
    string command_name;
    string what;

    command_name = "RUN";
    if (abort) begin
      command_name = "ABORT";
    end
    what = $sformatf("command after an APB reset, %s %0d apb_clk cycles after the rise", command_name, delay);
    withdraw_allowed = 1'b1;
    core_quiet = 1'b0;
    apb_reset_pulse(30.0);
    rise_time = $realtime;
    repeat (delay) @(posedge apb_clk);
    apb_transfer(1'b1, ADDR_CTRL, abort ? CTRL_ABORT : CTRL_RUN, unused, slave_error, responded, reset_seen);
    answer_ns = apb_access_time - rise_time;
    accepted = responded && !slave_error;
    if (!accepted) begin
      report_error($sformatf("%s: write not accepted, apb_pready %0d apb_pslverr %0d", what, responded, slave_error));
    end

    if (abort) begin
      poll_state(STATE_SPREAD, 1'b0, status);
      if (status[2:0] == STATE_SPREAD) begin
        if (accepted) begin
          report_error($sformatf("%s: write answered %0.1f ns after apb_rst_n rose, but the abort was lost, STATUS reads %s",
                                 what, answer_ns, status_text(status)));
        end
        apb_write(ADDR_CTRL, CTRL_ABORT);
      end
      wait_run_end(END_ABORTED, what);
      core_quiet = 1'b1;
    end else begin
      poll_state(STATE_SPREAD, 1'b1, status);
      if (status[2:0] != STATE_SPREAD) begin
        if (accepted) begin
          report_error($sformatf("%s: write answered %0.1f ns after apb_rst_n rose, but no run started, STATUS reads %s",
                                 what, answer_ns, status_text(status)));
        end
        run_command();
        poll_state(STATE_SPREAD, 1'b1, status);
        if (status[2:0] != STATE_SPREAD) begin
          bench_abort($sformatf("%s: a second run command did not start a run either, STATUS reads %s",
                                what, status_text(status)));
        end
      end
    end
  endtask

  // Two APB resets. A PROGRESS read set up in the first apb_clk cycle after
  // the first is answered at edge 3 and must read zero. One set up after
  // edge 3 of the second is answered at edge 4 and must read the core's
  // counts, which is checked exactly where they stand still.
  task automatic apb_reset_progress(logic [31:0] expected, bit still, string what);
    logic [31:0] value;
    apb_reset_pulse(30.0 + random_ns(60.0));
    read_progress(value, {what, ", first read after an APB reset"});
    if (answer_after_apb != 3) begin
      report_error($sformatf("%s: first read after an APB reset answered at edge %0d, expected 3", what,
                             answer_after_apb));
    end
    apb_reset_pulse(30.0 + random_ns(60.0));
    repeat (2) @(posedge apb_clk);
    read_progress(value, {what, ", read answered at edge 4 after an APB reset"});
    if (answer_after_apb != 4) begin
      report_error($sformatf("%s: read set up after edge 3 answered at edge %0d, expected 4", what,
                             answer_after_apb));
    end
    if (still && value !== expected) begin
      report_error($sformatf("%s: PROGRESS at edge 4 after an APB reset reads %s, expected %s", what,
                             progress_text(value), progress_text(expected)));
    end
  endtask

  // Events shortly after an APB reset must still set their flags. The held
  // beat, the last result beat or an early atom_in_last, is released on the
  // first falling clk edge after apb_clk edge 4 past the rise. That is one
  // apb_clk period clear of edge 3, before which a flag may be lost, and
  // well inside the core's hold of the command toggles.
  task automatic flags_after_apb_reset(bit atoms);
    int count;
    int atoms_start;
    int results_start;
    int release_cycle;
    string what;
    count = atom_count[0];
    write_config(0);
    atoms_start = atom_transfer_count;
    results_start = result_beat_count;
    if (atoms) begin
      what = "atom_in_last early on atom 3, taken right after an APB reset";
      push_atoms(0, 2 * 4, 2 * 4 - 1);
      atom_stop_at = atoms_start + 2 * 4 - 1;
      start_run(0, 1'b0);
      `WAIT_FOR(atom_transfer_count >= atom_stop_at, run_limit(0), what)
    end else begin
      what = "last result beat taken right after an APB reset";
      result_stop_at = results_start + RESULT_BEATS * count - 1;
      start_run(0);
      `WAIT_FOR(result_valid === 1'b1 && result_beat_count >= result_stop_at, run_limit(0), what)
    end
    repeat (20) @(posedge clk);
    apb_reset_pulse(30.0);
    repeat (4) @(posedge apb_clk);
    @(negedge clk);
    release_cycle = cycle;
    atom_stop_at = -1;
    result_stop_at = -1;
    if (atoms) begin
      `WAIT_FOR(atom_transfer_count >= atoms_start + 2 * 4, run_limit(0), what)
      note($sformatf("%s: taken %0d cycles after the release, %0.1f ns after apb_rst_n rose", what,
                     cycle - release_cycle, $realtime - apb_rise_time));
      wait_run_end(END_ATOM_FRAMING, what);
      expect_progress(3, 0, what);
      drop_expectations();
    end else begin
      wait_results(0, what);
      note($sformatf("%s: taken %0d cycles after the release, %0.1f ns after apb_rst_n rose", what,
                     cycle - release_cycle, $realtime - apb_rise_time));
      wait_run_end(END_DONE, what);
      runs_checked++;
    end
  endtask

  task automatic test_apb_reset();
    string step_names [6] = '{"SPREAD", "UNLOAD", "WAIT", "LOAD", "GATHER", "IDLE"};
    logic [31:0] status;
    int count;
    int atoms_start;
    int grids_start;

    count = atom_count[0];
    fft_latency = 800;
    write_config(0);
    atoms_start = atom_transfer_count;
    grids_start = gridout_grids_done;
    start_run(0);

    // one reset in each step
    `WAIT_FOR(atom_transfer_count >= atoms_start + 2 + random_below(2 * count - 4), run_limit(0), "SPREAD")
    apb_reset_and_check(0);
    `WAIT_FOR(gridout_index >= 10 + random_below(900), run_limit(0), "UNLOAD")
    apb_reset_and_check(1);
    `WAIT_FOR(gridout_grids_done > grids_start, run_limit(0), "WAIT")
    repeat (50 + random_below(200)) @(posedge clk);
    apb_reset_and_check(2);
    expect_state(STATE_WAIT, "WAIT after an APB reset");
    `WAIT_FOR(grid_in_stream_index >= 10 + random_below(900), run_limit(0), "LOAD")
    apb_reset_and_check(3);
    `WAIT_FOR(result_index >= 3 + random_below(RESULT_BEATS * count / 2), run_limit(0), "GATHER")
    apb_reset_and_check(4);

    // a pending command is cleared by an APB reset
    run_command();
    read_status(status);
    if (!status[STATUS_PENDING]) begin
      report_error($sformatf("run command during GATHER: STATUS reads %s, expected PENDING", status_text(status)));
    end
    apb_reset_and_check(5);
    wait_results(0, "run with APB resets");
    wait_run_end(END_DONE, "run with APB resets");
    runs_checked++;

    core_quiet = 1'b1;
    push_atoms(0, 2, 1);
    repeat (400) @(posedge clk);
    if (atom_queue.size() != 2) begin
      report_error("a run started from a command cleared by an APB reset");
    end
    read_status(status);
    if (status[2:0] != STATE_IDLE || status[STATUS_PENDING] || !flags_match(status, END_DONE)) begin
      report_error($sformatf("after the cleared command STATUS reads %s", status_text(status)));
    end
    expect_progress(count, count, "after a command cleared by an APB reset");
    atom_flush_request = 1'b1;
    repeat (2) @(posedge clk);
    check_reset_values("registers after APB resets");

    // an APB reset clears the status flags
    apb_reset_pulse(30.0);
    read_status(status);
    check_status_after_reset(status, "STATUS right after an APB reset in IDLE", 1'b0);
    wait_idle(status, "APB reset in IDLE");
    check_status_after_reset(status, "STATUS after an APB reset in IDLE", 1'b1);

    // RUN then ABORT in the first transfers after an APB reset in IDLE. The
    // core's hold releases both toggles together, so this is an abort alone
    // and no run may start.
    apb_reset_pulse(30.0);
    apb_write(ADDR_CTRL, CTRL_RUN);
    apb_write(ADDR_CTRL, CTRL_ABORT);
    if (apb_access_time - apb_period_ns - apb_rise_time > 57.0) begin
      report_error($sformatf("ABORT after an APB reset: setup edge %0.1f ns after apb_rst_n rose, the test needs under 57 ns",
                             apb_access_time - apb_period_ns - apb_rise_time));
    end
    note($sformatf("RUN then ABORT after an APB reset: the ABORT's setup edge %0.1f ns after apb_rst_n rose",
                   apb_access_time - apb_period_ns - apb_rise_time));
    expect_no_run(32'(STATE_IDLE), "RUN then ABORT right after an APB reset in IDLE");
    read_status(status);
    if (status[2:0] != STATE_IDLE) begin
      abort_run();
      `WAIT_FOR(discard_countdown == 0, 100, "abort clean-up")
      wait_idle(status, "RUN then ABORT right after an APB reset in IDLE");
    end

    // commands in the first transfers after an APB reset
    atom_window_open = 1'b0;
    for (int delay = 0; delay <= 8; delay++) begin
      command_after_apb_reset(1'b0, delay);
      command_after_apb_reset(1'b1, delay);
    end

    // PROGRESS around APB resets in each step of a run that goes on, and
    // in IDLE after it. The counts stand still in UNLOAD, WAIT, LOAD and IDLE.
    write_config(0);
    atoms_start = atom_transfer_count;
    grids_start = gridout_grids_done;
    start_run(0);
    for (int step = 0; step < 6; step++) begin
      case (step)
        0: `WAIT_FOR(atom_transfer_count >= atoms_start + 8, run_limit(0), "SPREAD")
        1: `WAIT_FOR(gridout_index >= 200, run_limit(0), "UNLOAD")
        2: begin
          `WAIT_FOR(gridout_grids_done > grids_start, run_limit(0), "WAIT")
          repeat (50) @(posedge clk);
        end
        3: `WAIT_FOR(grid_in_stream_index >= 200, run_limit(0), "LOAD")
        4: `WAIT_FOR(result_index >= 2 * RESULT_BEATS, run_limit(0), "GATHER")
        default: begin
          wait_results(0, "run after APB resets");
          wait_run_end(END_DONE, "run after APB resets");
          runs_checked++;
          expect_progress(count, count, "run after APB resets");
        end
      endcase
      apb_reset_progress(progress_word(count, (step == 5) ? count : 0), step != 0 && step != 4, step_names[step]);
      if (step == 2) begin
        expect_state(STATE_WAIT, "WAIT after APB resets");
      end
    end

    // flags of events right after an APB reset
    for (int atoms = 0; atoms < 2; atoms++) begin
      flags_after_apb_reset(atoms != 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: minimum resets from random states and across the clock crossings

  // kind 0 core, 1 APB, 2 both
  task automatic minimum_reset(int kind);
    real apb_delay;
    apb_delay = random_ns(10.0);
    fork
      begin
        if (kind != 1) begin
          core_reset_assert();
          #(40.0);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != 0) begin
          #(apb_delay);
          apb_rst_n = 1'b0;
          stale_baseline = stale_grid_beats;
          #(30.0);
          apb_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic random_state_reset(int kind);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] values [CONFIG_WORDS];
    int target;
    string what;

    what = $sformatf("minimum %s reset from a random state", reset_name(kind));
    random_streams();
    write_config(0);
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      values[word] = config_word(0, word);
    end
    start_run(0);
    repeat (100 + random_below(5000)) @(posedge clk);
    for (int writes = random_below(4); writes > 0; writes--) begin
      target = random_below(9);
      values[target] = random32();
      apb_write(CONFIG_ADDRESS[target], values[target]);
    end
    #(random_ns(10.0));
    minimum_reset(kind);

    // After a core reset the neighbours are reset too, at once, so that the
    // next run starts clean and no stale potential is left half taken.
    if (kind != 1) begin
      atom_flush_request = 1'b1;
      grid_in_flush_request = 1'b1;
    end

    // The first read after an APB reset alone is answered at edge 3 and reads
    // zero, the next one the core's counts. After a core reset both are zero.
    read_progress(value, {what, ", first read"});
    if (kind == 1 && answer_after_apb != 3) begin
      report_error($sformatf("%s: first read answered at edge %0d after apb_rst_n rose, expected 3", what,
                             answer_after_apb));
    end
    if (value !== 32'h0) begin
      report_error($sformatf("%s: first PROGRESS read %s, expected zero", what, progress_text(value)));
    end
    read_progress(value, {what, ", second read"});
    if (kind != 1 && value !== 32'h0) begin
      report_error($sformatf("%s: second PROGRESS read %s, expected zero", what, progress_text(value)));
    end

    if (kind == 1) begin
      // the run goes on with its own configuration
      check_reset_values(what);
      wait_results(0, what);
      wait_run_end(END_DONE, what);
      runs_checked++;
      expect_progress(atom_count[0], atom_count[0], {what, ", after the run"});
    end else begin
      steady_streams();
      repeat (CLEAR_CYCLES + 20) @(posedge clk);
      wait_idle(status, what);
      check_status_after_reset(status, what, 1'b1);
      if (kind == 2) begin
        check_reset_values(what);
      end else begin
        for (int index = 0; index < CONFIG_WORDS; index++) begin
          expect_register(CONFIG_ADDRESS[index], values[index], {what, ", registers kept"});
        end
      end
      write_config(0);
      run_case(0, {what, ", next run"});
      expect_progress(atom_count[0], atom_count[0], {what, ", next run"});
    end
    steady_streams();
  endtask

  // Sweep a reset over a CTRL.RUN write. A command written before the core
  // reset began is discarded, one written well after it ended must run, and
  // in between either is right. No atoms are offered, so a run that starts
  // stays in SPREAD until it is aborted. After that a short atom stream is
  // offered that no run may take.
  task automatic run_command_sweep(int kind, real offset_ns);
    logic [31:0] status;
    logic [31:0] unused;
    bit slave_error;
    bit responded;
    bit reset_seen;
    real write_time;
    real reset_start;
    real reset_end;
    bit running;
    bit must_not_run;
    bit must_run;
    int polls;
    string what;

    what = $sformatf("%s reset at %0.1f ns around a run command", reset_name(kind),
                     offset_ns - 100.0);
    flush_atoms();
    gridout_force_low = 1'b1;
    atom_window_open = 1'b0;
    withdraw_allowed = 1'b1;
    core_quiet = 1'b0;

    fork
      begin
        #(100.0);
        apb_transfer(1'b1, ADDR_CTRL, CTRL_RUN, unused, slave_error, responded, reset_seen);
        write_time = (responded && !slave_error) ? apb_access_time : -1.0;
      end
      begin
        #(offset_ns);
        reset_start = $realtime;
        minimum_reset(kind);
        reset_end = $realtime;
      end
    join

    // A run may start if the command came after the reset began.
    if (kind != 1 && responded && write_time > reset_start) begin
      discard_countdown = 0;
      core_quiet = 1'b0;
    end
    repeat (CLEAR_CYCLES + 120) @(posedge clk);

    read_status(status);
    polls = 0;
    while (status[2:0] == STATE_IDLE && status[STATUS_PENDING] && polls < 10) begin
      read_status(status);
      polls++;
    end
    if (status[STATUS_PENDING]) begin
      report_error($sformatf("%s: command stuck, STATUS reads %s", what, status_text(status)));
    end
    running = status[2:0] != STATE_IDLE;
    must_not_run = kind != 1 && write_time < reset_start;
    must_run = responded && write_time > reset_end + 60.0;
    if (running && must_not_run) begin
      report_error($sformatf("%s: run started from a command discarded by the reset, STATUS %s", what, status_text(status)));
    end
    if (!running && must_run) begin
      report_error($sformatf("%s: command written after the reset never ran, STATUS %s", what, status_text(status)));
    end
    if (!running && (status[STATUS_PENDING] || !flags_match(status, END_NONE))) begin
      report_error($sformatf("%s: STATUS reads %s after the reset", what, status_text(status)));
    end

    if (running) begin
      abort_run();
      `WAIT_FOR(discard_countdown == 0, 100, "abort clean-up")
      wait_run_end(END_ABORTED, {what, ", aborted"});
    end

    // no run may start from here on
    atom_window_open = 1'b0;
    core_quiet = 1'b1;
    discard_countdown = 0;
    flush_atoms();
    push_atoms(1, 2, 1);
    repeat (200) @(posedge clk);
    read_status(status);
    if (status[2:0] != STATE_IDLE || status[STATUS_PENDING]) begin
      report_error($sformatf("%s: spurious run, STATUS reads %s", what, status_text(status)));
    end
    flush_atoms();
    gridout_force_low = 1'b0;
  endtask

  // Sweep a reset over a STATUS read taken with FAILED and ABORTED set.
  task automatic status_read_sweep(int kind, real offset_ns);
    logic [31:0] old_status;
    logic [31:0] value;
    logic [31:0] new_status;
    bit slave_error;
    bit responded;
    bit reset_seen;
    string what;

    what = $sformatf("%s reset at %0.1f ns around a STATUS read", reset_name(kind), offset_ns - 40.0);
    core_quiet = 1'b0;
    withdraw_allowed = 1'b0;
    run_command();
    repeat (20) @(posedge clk);
    abort_run();
    wait_run_end(END_ABORTED, {what, ", setup"});
    read_status(old_status);

    fork
      begin
        #(40.0);
        apb_transfer(1'b0, ADDR_STATUS, '0, value, slave_error, responded, reset_seen);
      end
      begin
        #(offset_ns);
        minimum_reset(kind);
      end
    join

    // PENDING may flicker while the cleared command crosses back
    value[STATUS_PENDING] = 1'b0;
    if (responded && !slave_error && value !== old_status
        && ((value & STATUS_FLAGS) != 0 || (value[2:0] != STATE_IDLE && value[2:0] != STATE_CLEAR))) begin
      report_error($sformatf("%s: read returned %s, neither the old %s nor a reset state",
                             what, status_text(value), status_text(old_status)));
    end
    repeat (CLEAR_CYCLES + 20) @(posedge clk);
    wait_idle(new_status, what);
    check_status_after_reset(new_status, what, 1'b1);
  endtask

  task automatic test_min_reset();
    for (int iteration = 0; iteration < 6; iteration++) begin
      random_state_reset(iteration % 3);
    end

    write_config(1);
    for (int kind = 0; kind < 3; kind++) begin
      for (real offset = 0.0; offset < 160.0; offset += 5.3) begin
        if (kind != 0) begin
          write_config(1);
        end
        run_command_sweep(kind, offset);
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      for (real offset = 20.0; offset < 90.0; offset += 6.1) begin
        status_read_sweep(kind, offset);
      end
    end

    write_config(0);
    run_case(0, "run after the reset sweeps");
  endtask

  // ---------------------------------------------------------------------------
  // Test: framing errors

  // FAILED and the framing bit are set as soon as the error is seen. The
  // sender pauses a few beats into the drain, so that DRAIN can be read.
  task automatic expect_drain(run_end_t kind, string what);
    logic [31:0] status;
    repeat (60) @(posedge clk);
    read_status(status);
    if (status[2:0] != STATE_DRAIN || !flags_match(status, kind)) begin
      report_error($sformatf("%s: STATUS reads %s while draining, expected DRAIN%s", what, status_text(status),
                             flag_names(expected_flags(kind))));
    end
  endtask

  // A malformed atom stream with the next run's stream queued behind it,
  // which must be left untouched.
  // An early flag on beat 0 or 1 of atom j stores j atoms, and a missing one
  // stores all but the last. Beats drained after it are not counted.
  task automatic atom_framing(int last_beat, int pause_at, string what);
    int count;
    int atoms_start;
    int stored;
    count = atom_count[0];
    stored = (last_beat < 2 * count - 1) ? last_beat / 2 : count - 1;
    push_atoms(0, last_beat + 1, last_beat);
    push_atoms(0, 2 * count, 2 * count - 1);
    atoms_start = atom_transfer_count;
    if (pause_at >= 0) begin
      atom_stop_at = atoms_start + pause_at;
    end
    start_run(0, 1'b0);
    if (pause_at >= 0) begin
      `WAIT_FOR(atom_transfer_count >= atom_stop_at, run_limit(0), what)
      expect_drain(END_ATOM_FRAMING, what);
      expect_progress(stored, 0, {what, ", in DRAIN"});
      atom_stop_at = -1;
    end
    `WAIT_FOR(atom_transfer_count >= atoms_start + last_beat + 1, run_limit(0), what)
    wait_run_end(END_ATOM_FRAMING, what);
    expect_progress(stored, 0, what);
    if (atom_queue.size() != 2 * count) begin
      report_error($sformatf("%s: %0d beats of the malformed stream left, or %0d of the next stream taken",
                             what, atom_queue.size() - 2 * count, 2 * count - atom_queue.size()));
    end
    drop_expectations();
    run_case_queued(0, {what, ", next run"});
    expect_progress(count, count, {what, ", next run"});
  endtask

  // A 512-atom run whose stream lost one beat. The sender's last flag then
  // comes on beat 0 of the last atom, where 511 atoms are stored, whichever
  // beat was lost. The atoms repeat those of the first case.
  task automatic lost_beat(int lost, string what);
    beat_t beat;
    logic [31:0] value;
    int count;
    int atoms_start;
    count = atom_count[0];
    for (int index = 0; index < 2 * MAX_ATOMS; index++) begin
      if (index != lost) begin
        beat.data = atom_beat(0, index);
        beat.last = index == 2 * MAX_ATOMS - 1;
        atom_queue.push_back(beat);
      end
    end
    push_atoms(0, 2 * count, 2 * count - 1);
    atoms_start = atom_transfer_count;
    apb_write(ADDR_ATOM_COUNT, MAX_ATOMS);
    prepare_run(0, 1'b0);
    progress_next_count = MAX_ATOMS;
    run_command();
    `WAIT_FOR(atom_transfer_count >= atoms_start + MAX_ATOMS, run_limit(0), what)
    read_progress(value, {what, ", SPREAD"});
    `WAIT_FOR(atom_transfer_count >= atoms_start + 2 * MAX_ATOMS - 1, 2 * run_limit(0), what)
    wait_run_end(END_ATOM_FRAMING, what);
    expect_progress(MAX_ATOMS - 1, 0, what);
    if (atom_queue.size() != 2 * count) begin
      report_error($sformatf("%s: %0d beats of the short stream left, or %0d of the next stream taken",
                             what, atom_queue.size() - 2 * count, 2 * count - atom_queue.size()));
    end
    drop_expectations();
    apb_write(ADDR_ATOM_COUNT, count);
    run_case_queued(0, {what, ", next run"});
    expect_progress(count, count, {what, ", next run"});
  endtask

  // A malformed potential stream, sent once the charge grid has left
  task automatic grid_framing(int last_beat, int pause_at, string what);
    int potential_start;
    prepare_run(1, 1'b1);
    fft_auto = 1'b0;
    run_command();
    `WAIT_FOR(gridout_plan.size() == 0, run_limit(1), {what, ": charge grid"})
    potential_start = grid_in_transfer_count;
    if (pause_at >= 0) begin
      grid_in_stop_at = potential_start + pause_at;
    end
    push_potential(1, last_beat + 1, last_beat);
    if (pause_at >= 0) begin
      `WAIT_FOR(grid_in_transfer_count >= grid_in_stop_at, run_limit(1), what)
      expect_drain(END_GRID_FRAMING, what);
      expect_progress(atom_count[1], 0, {what, ", in DRAIN"});
      grid_in_stop_at = -1;
    end
    `WAIT_FOR(grid_in_queue.size() == 0, run_limit(1), what)
    wait_run_end(END_GRID_FRAMING, what);
    expect_progress(atom_count[1], 0, what);
    drop_expectations();
    fft_auto = 1'b1;
  endtask

  // A grid_in beat offered for one cycle in IDLE, SPREAD or UNLOAD is no
  // beat: STALE_GRID stays clear and the run loads its potential. Then a
  // slow stale stream offered in IDLE is still being discarded in SPREAD
  // after the run command, and must set STALE_GRID there. Last, a stale
  // stream in IDLE from a sender whose valid follows ready must be taken
  // and discarded.
  task automatic offer_outside_load(int scenario);
    logic [31:0] status;
    int atoms_start;
    string what;
    atoms_start = atom_transfer_count;
    case (scenario)
      0: begin
        what = "grid_in offer withdrawn in IDLE";
        grid_in_brief_request = 1'b1;
        repeat (100) @(posedge clk);
        read_status(status);
        if (status[2:0] != STATE_IDLE || status[STATUS_STALE_GRID]) begin
          report_error($sformatf("%s: STATUS reads %s, expected IDLE without STALE_GRID", what, status_text(status)));
        end
        start_run(1);
      end
      1: begin
        what = "grid_in offer withdrawn in SPREAD";
        atom_stop_at = atoms_start + 1;
        start_run(1);
        `WAIT_FOR(atom_transfer_count >= atom_stop_at, run_limit(1), what)
        grid_in_brief_request = 1'b1;
        repeat (100) @(posedge clk);
        expect_state(STATE_SPREAD, what);
        atom_stop_at = -1;
      end
      2: begin
        what = "grid_in offer withdrawn in UNLOAD";
        start_run(1);
        `WAIT_FOR(gridout_index >= 100, run_limit(1), what)
        grid_in_brief_request = 1'b1;
        repeat (100) @(posedge clk);
        expect_state(STATE_UNLOAD, what);
      end
      3: begin
        what = "slow stale potential in IDLE, discarded after the run command";
        grid_in_gap_percent = 90;
        push_potential(0, 400, 399);
        repeat (500) @(posedge clk);
        atom_stop_at = atoms_start + 2;
        start_run(0);
        `WAIT_FOR(grid_in_queue.size() == 0, 20000, what)
        grid_in_gap_percent = 0;
        if (stale_grid_beats == stale_baseline) begin
          report_error($sformatf("%s: the whole stream was taken before the run command", what));
        end
        repeat (40) @(posedge clk);
        read_status(status);
        if (status !== (STATUS_STALE | 32'(STATE_SPREAD))) begin
          report_error($sformatf("%s: STATUS reads %s, expected SPREAD STALE_GRID", what, status_text(status)));
        end
        atom_stop_at = -1;
      end
      default: begin
        // The sender offers a frame's first beat until it is taken, and
        // after that drives valid from ready of the cycle before.
        what = "stale potential in IDLE from a sender whose valid follows grid_in_ready";
        grid_in_offer = OFFER_FOLLOW;
        push_potential(0, 64, 63);
        `WAIT_FOR(grid_in_queue.size() == 0, 2000, what)
        grid_in_offer = OFFER_ANY;
        repeat (40) @(posedge clk);
        read_status(status);
        if (status[2:0] != STATE_IDLE || !status[STATUS_STALE_GRID]) begin
          report_error($sformatf("%s: STATUS reads %s, expected IDLE with STALE_GRID", what, status_text(status)));
        end
        start_run(1);
      end
    endcase
    finish_run((scenario == 3) ? 0 : 1, what);
  endtask

  task automatic test_framing();
    // each task has one call site, because every call is a copy of it
    string atom_framing_names [3] = '{"atom_in_last early, on atom 9", "atom_in_last late, four atoms too many",
                                      "atom_in_last on beat 0 of atom 5"};
    string lost_beat_names [2] = '{"beat 0 of atom 3 lost in a 512-atom run", "beat 1 of atom 6 lost in a 512-atom run"};
    int atom_last_beats [3];
    logic [31:0] status;
    int count;
    int atoms_start;
    int resend_at;
    int stale_start;
    int stale_atoms;
    count = atom_count[0];
    write_config(0);

    // atom stream
    atom_last_beats = '{2 * 10 - 1, 2 * (count + 4) - 1, 2 * 5};
    for (int index = 0; index < 3; index++) begin
      atom_framing(atom_last_beats[index], (index == 1) ? 2 * count + 2 : -1, atom_framing_names[index]);
    end
    for (int index = 0; index < 2; index++) begin
      lost_beat((index == 0) ? 2 * 3 : 2 * 6 + 1, lost_beat_names[index]);
    end

    // potential stream
    write_config(1);
    grid_framing(999, -1, "grid_in_last early, on beat 999");

    // A stream offered in IDLE is stale and is discarded through its last
    // flag. The run command then clears STALE_GRID.
    stale_start = stale_grid_beats;
    push_potential(1, 40, 39);
    `WAIT_FOR(grid_in_queue.size() == 0, 5000, "a stale potential stream in IDLE")
    if (stale_grid_beats != stale_start + 40) begin
      report_error($sformatf("stale potential in IDLE: %0d of 40 beats discarded as stale", stale_grid_beats - stale_start));
    end
    read_status(status);
    if (status[2:0] != STATE_IDLE || (status & STATUS_FLAGS) != (expected_flags(END_GRID_FRAMING) | STATUS_STALE)) begin
      report_error($sformatf("stale potential in IDLE: STATUS reads %s, expected IDLE FAILED GRID_FRAMING STALE_GRID",
                             status_text(status)));
    end
    expect_progress(atom_count[1], 0, "after a stale potential in IDLE");
    run_case(1, "run after the early grid_in_last");
    expect_progress(atom_count[1], atom_count[1], "run after the early grid_in_last");

    grid_framing(1029, 1026, "grid_in_last late, on beat 1029");
    run_case(1, "run after the late grid_in_last");

    // A stream offered during SPREAD is stale too, and the run goes on.
    write_config(0);
    atoms_start = atom_transfer_count;
    stale_start = stale_grid_beats;
    start_run(0);
    `WAIT_FOR(atom_transfer_count >= atoms_start + 4, run_limit(0), "SPREAD")
    push_potential(0, 300, 299);
    `WAIT_FOR(stale_grid_beats >= stale_start + 300, run_limit(0), "a stale potential stream in SPREAD")
    wait_results(0, "stale potential in SPREAD");
    wait_run_end(END_DONE, "stale potential in SPREAD");
    read_status(status);
    if (!status[STATUS_STALE_GRID]) begin
      report_error($sformatf("stale potential in SPREAD: STATUS reads %s, expected STALE_GRID", status_text(status)));
    end
    runs_checked++;

    // FFT unit reset alone in LOAD, sending again from beat 0
    write_config(1);
    resend_at = 200 + random_below(600);
    start_run(1);
    `WAIT_FOR(grid_in_stream_index >= resend_at, run_limit(1), "LOAD")
    grid_in_resend_slot = 1;
    grid_in_resend_request = 1'b1;
    `WAIT_FOR(grid_in_resend_request == 1'b0, 10, "the FFT unit reset")
    `WAIT_FOR(grid_in_queue.size() == 0, run_limit(1), "the resent potential")
    wait_run_end(END_GRID_FRAMING, $sformatf("FFT unit reset after beat %0d", resend_at));
    expect_progress(atom_count[1], 0, "FFT unit reset in LOAD");
    drop_expectations();
    run_case(1, "run after the FFT unit reset");

    // block reset alone, atom sender carrying on
    write_config(0);
    atoms_start = atom_transfer_count;
    start_run(0);
    `WAIT_FOR(atom_transfer_count >= atoms_start + 2 * (count / 2) + 1, run_limit(0), "the middle of SPREAD")
    #(random_ns(period_ns));
    core_reset_assert();
    #(40.0 + random_ns(20.0));
    stale_atoms = atom_queue.size();
    push_atoms(0, 2 * count, 2 * count - 1);
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES + 20) @(posedge clk);
    start_run(0, 1'b0);
    `WAIT_FOR(atom_queue.size() <= 2 * count, run_limit(0), "the stale atoms")
    wait_run_end(END_ATOM_FRAMING, "atom sender not reset with the block");
    expect_progress((stale_atoms - 1) / 2, 0, "atom sender not reset with the block");
    if (atom_queue.size() != 2 * count) begin
      report_error($sformatf("atom sender not reset with the block: %0d beats of the next stream taken",
                             2 * count - atom_queue.size()));
    end
    drop_expectations();
    run_case_queued(0, "run after the stale atoms");

    // grid_in offers outside LOAD
    for (int scenario = 0; scenario < 5; scenario++) begin
      write_config((scenario == 3) ? 0 : 1);
      offer_outside_load(scenario);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: CTRL.ABORT in each step

  // Abort in one step of a run. The neighbours keep their frames open, so
  // atoms left by an abort in SPREAD fail the next run by framing, and a
  // potential left by an abort in LOAD or WAIT is discarded as stale.
  // PROGRESS after an abort, from what the ports showed. RESULTS must be
  // exact. ATOMS may be one less when the last atom beat taken was a beat 1
  // that crossed with the abort. A second read must find both held.
  task automatic expect_abort_counts(int atoms, bit one_less, int results, string what);
    logic [31:0] first;
    logic [31:0] value;
    string allowed;
    allowed = "";
    if (one_less) begin
      allowed = " or one less,";
    end
    read_progress(first, {what, ", after the abort"});
    if (first[25:16] != results || !(first[9:0] == atoms || (one_less && first[9:0] == atoms - 1))) begin
      report_error($sformatf("%s: PROGRESS reads %s, expected ATOMS %0d%s RESULTS %0d", what, progress_text(first),
                             atoms, allowed, results));
    end
    if (one_less) begin
      note($sformatf("%s: the last atom beat, a beat 1, was taken after the abort was written, and ATOMS reads %0d of %0d",
                     what, first[9:0], atoms));
    end
    repeat (200) @(posedge clk);
    read_progress(value, {what, ", later"});
    if (value !== first) begin
      report_error($sformatf("%s: PROGRESS went from %s to %s after the abort", what, progress_text(first),
                             progress_text(value)));
    end
  endtask

  // With withdraw set, the FFT unit is told of an abort in LOAD and withdraws
  // the rest of its frame before the block takes any of it as stale.
  task automatic abort_in(logic [2:0] state, bit flowing, bit withdraw, int delay);
    int count;
    int atoms_start;
    int results_start;
    int atoms_at_abort;
    int taken;
    int stale_atoms;
    int grid_in_start;
    string what;

    what = {"abort in ", state_name(state)};
    if (flowing) begin
      what = {what, " with results flowing"};
    end
    if (withdraw) begin
      what = {what, ", potential withdrawn"};
    end
    if (delay != 0) begin
      what = $sformatf("%s %0d cycles later", what, delay);
    end
    count = atom_count[0];
    atoms_start = atom_transfer_count;
    results_start = result_beat_count;
    grid_in_start = grid_in_transfer_count;
    fft_latency = (state == STATE_WAIT) ? 3000 : 20;
    start_run(0);
    case (state)
      STATE_SPREAD: begin
        `WAIT_FOR(atom_transfer_count >= atoms_start + 9, run_limit(0), what)
        repeat (delay) @(posedge clk);
      end
      STATE_UNLOAD: begin
        `WAIT_FOR(gridout_index >= 300, run_limit(0), what)
        gridout_force_low = 1'b1;
        repeat (10) @(posedge clk);
      end
      STATE_WAIT: begin
        `WAIT_FOR(gridout_plan.size() == 0, run_limit(0), what)
        repeat (100) @(posedge clk);
        expect_state(STATE_WAIT, what);
      end
      STATE_LOAD: begin
        `WAIT_FOR(grid_in_transfer_count >= grid_in_start + 500, run_limit(0), what)
      end
      default: begin
        if (flowing) begin
          result_ready_percent = 60;
          `WAIT_FOR(result_index >= 6 * RESULT_BEATS + 2, run_limit(0), what)
        end else begin
          `WAIT_FOR(result_index >= 3 * RESULT_BEATS, run_limit(0), what)
          result_force_low = 1'b1;
          repeat (20) @(posedge clk);
        end
      end
    endcase

    atoms_at_abort = atom_transfer_count;
    grid_in_withdraw_on_stall = withdraw;
    abort_run();
    `WAIT_FOR(discard_countdown == 0, 100, "abort clean-up")
    if (grid_in_withdraw_on_stall) begin
      report_error($sformatf("%s: grid_in_ready never fell under the potential on offer", what));
      grid_in_withdraw_on_stall = 1'b0;
    end
    wait_run_end(END_ABORTED, what);
    taken = atom_transfer_count - atoms_start;
    expect_abort_counts(taken / 2, taken % 2 == 0 && atom_transfer_count > atoms_at_abort,
                        (result_beat_count - results_start) / RESULT_BEATS, what);
    steady_streams();
    if (state == STATE_SPREAD) begin
      stale_atoms = atom_queue.size();
      push_atoms(0, 2 * count, 2 * count - 1);
      start_run(0, 1'b0);
      `WAIT_FOR(atom_queue.size() <= 2 * count, run_limit(0), {what, ": the atoms left open"})
      wait_run_end(END_ATOM_FRAMING, {what, ", next run"});
      if (atom_queue.size() != 2 * count) begin
        report_error($sformatf("%s: %0d beats of the next stream taken", what, 2 * count - atom_queue.size()));
      end
      expect_progress((stale_atoms - 1) / 2, 0, {what, ", the atoms left open"});
      drop_expectations();
      run_case_queued(0, {what, ", run after the framing error"});
    end else begin
      start_run(0);
      finish_run(0, {what, ", next run"});
    end
    expect_progress(count, count, {what, ", next run"});
  endtask

  // No run may start for a while: a short atom stream is offered and must
  // stay untouched, and STATUS must stay in IDLE with nothing pending.
  task automatic expect_no_run(logic [31:0] expected, string what);
    logic [31:0] status;
    core_quiet = 1'b1;
    push_atoms(0, 2, 1);
    repeat (400) @(posedge clk);
    if (atom_queue.size() != 2) begin
      report_error($sformatf("%s: a run started and took atoms", what));
    end
    read_status(status);
    if (status !== expected) begin
      report_error($sformatf("%s: STATUS reads %s, expected %s", what, status_text(status), status_text(expected)));
    end
    flush_atoms();
  endtask

  // An abort that meets the last beat of an output stream. The receiver holds
  // the beat and raises ready a swept number of clk cycles from the first clk
  // edge after the setup edge of the ABORT write, one run for each offset,
  // because the abort crosses from apb_clk. Counting from that clk edge
  // takes out the phase of the two clocks. Ready is raised on a falling edge
  // of clk, so that it never races the receiver's own update. Each run must
  // reach the held beat, so each also checks the abort before it. The sweep
  // ends once the block has withdrawn the beat at two offsets.
  localparam int SWEEP_FIRST = -3;
  localparam int SWEEP_OFFSETS = 16;

  task automatic abort_at_last_beat(int variant);
    logic [31:0] status;
    bit grid;
    bit taken;
    bit aborted;
    bit failed;
    int slot;
    int count;
    int results_start;
    int grids_start;
    int waited;
    int misses;
    int last_taken;
    string beat_name;
    string what;

    grid = variant == 1;
    slot = (variant == 2) ? 0 : 1;
    count = atom_count[slot];
    beat_name = grid ? "grid_out beat 1023" : (count == 1) ? "beat 4 of the last result" : "beat 4 of result 0";
    write_config(slot);
    fft_auto = !grid;
    misses = 0;
    last_taken = SWEEP_FIRST - 1;
    failed = 1'b0;
    taken = 1'b0;
    aborted = 1'b0;
    for (int offset = SWEEP_FIRST; offset < SWEEP_FIRST + SWEEP_OFFSETS && misses < 2 && !failed; offset++) begin
      what = $sformatf("abort with %s held, ready raised %0d cycles from the abort's first clk edge", beat_name, offset);
      results_start = result_beat_count;
      grids_start = gridout_grids_done;
      if (grid) begin
        gridout_stop_at = GRID_BEATS - 1;
      end else begin
        result_stop_at = results_start + RESULT_BEATS - 1;
      end
      start_run(slot);
      waited = 0;
      while (!(grid ? (grid_out_valid === 1'b1 && gridout_index == GRID_BEATS - 1)
                    : (result_valid === 1'b1 && result_beat_count == result_stop_at))
             && waited < hang_limit(slot)) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= hang_limit(slot)) begin
        end_hung_run({what, ", run after the previous abort"});
        failed = 1'b1;
      end else begin
        fork
          abort_run();
          begin
            wait (apb_psel === 1'b1);
            #(apb_period_ns - APB_DRIVE_DELAY + offset * period_ns);
            @(posedge clk);
            @(negedge clk);
            gridout_stop_at = -1;
            result_stop_at = -1;
          end
        join
        `WAIT_FOR(discard_countdown == 0, 100, "abort clean-up")
        wait_idle(status, what);
        taken = grid ? gridout_grids_done > grids_start : result_beat_count >= results_start + RESULT_BEATS;
        aborted = flags_match(status, END_ABORTED);
        if (!aborted && !(taken && !grid && count == 1 && flags_match(status, END_DONE))) begin
          report_error($sformatf("%s: STATUS reads %s, expected IDLE FAILED ABORTED%s", what, status_text(status),
                                 (taken && !grid && count == 1) ? " or IDLE DONE" : ""));
        end
        misses += taken ? 0 : 1;
        last_taken = taken ? offset : last_taken;
        expect_abort_counts(count, 1'b0, (result_beat_count - results_start) / RESULT_BEATS, what);
      end

      // A complete run after each abort that took a result, and at the end
      if ((variant == 2 && taken && aborted) || failed || misses >= 2
          || offset == SWEEP_FIRST + SWEEP_OFFSETS - 1) begin
        fft_auto = 1'b1;
        start_run(slot);
        finish_run(slot, {what, ", complete run after it"});
        expect_progress(count, count, {what, ", complete run after it"});
        fft_auto = !grid;
      end
    end
    note($sformatf("abort with %s held: the beat was taken up to offset %0d", beat_name, last_taken));
    fft_auto = 1'b1;
  endtask

  task automatic test_abort();
    logic [2:0] abort_steps [9] = '{STATE_SPREAD, STATE_SPREAD, STATE_SPREAD, STATE_UNLOAD, STATE_WAIT, STATE_LOAD,
                                    STATE_GATHER, STATE_GATHER, STATE_LOAD};
    int abort_delays [9] = '{0, 3, 6, 0, 0, 0, 0, 0, 0};
    logic [31:0] status;
    int count;
    int atoms_start;
    int stale_atoms;
    string what;
    count = atom_count[0];
    write_config(0);

    // nothing to abort
    apb_write(ADDR_CTRL, CTRL_ABORT);
    repeat (60) @(posedge clk);
    read_status(status);
    check_status_after_reset(status, "abort with no run", 1'b1);
    expect_progress(0, 0, "abort with no run");

    // One call site, because every call of a task is a copy of it. The aborts
    // in SPREAD come a few cycles apart, so that one of them meets a beat 1.
    foreach (abort_steps[index]) begin
      abort_in(abort_steps[index], index == 7, index == 8, abort_delays[index]);
    end

    // in IDLE after a run, alone and together with RUN
    apb_write(ADDR_CTRL, CTRL_ABORT);
    expect_no_run(expected_flags(END_DONE) | 32'(STATE_IDLE), "abort in IDLE after a run");
    expect_progress(count, count, "abort in IDLE after a run");
    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_ABORT);
    expect_no_run(expected_flags(END_DONE) | 32'(STATE_IDLE), "RUN and ABORT together in IDLE");
    expect_progress(count, count, "RUN and ABORT together in IDLE");

    // in the final CLEAR
    start_run(0);
    wait_results(0, "abort in the final CLEAR");
    repeat (20) @(posedge clk);
    apb_write(ADDR_CTRL, CTRL_ABORT);
    wait_run_end(END_DONE, "abort in the final CLEAR");
    runs_checked++;
    expect_progress(count, count, "abort in the final CLEAR");

    // in the final CLEAR with a command pending, which the abort withdraws
    what = "abort in the final CLEAR with a command pending";
    start_run(0);
    `WAIT_FOR(result_index >= RESULT_BEATS, run_limit(0), "GATHER")
    apb_write(ADDR_CTRL, CTRL_RUN);
    wait_results(0, what);
    repeat (20) @(posedge clk);
    apb_write(ADDR_CTRL, CTRL_ABORT);
    repeat (CLEAR_CYCLES + 20) @(posedge clk);
    runs_checked++;
    expect_no_run(expected_flags(END_DONE) | 32'(STATE_IDLE), what);
    read_status(status);
    if (status[2:0] != STATE_IDLE) begin
      abort_run();
      `WAIT_FOR(discard_countdown == 0, 100, "abort clean-up")
      wait_idle(status, what);
    end
    expect_progress(count, count, what);

    // a pending command is withdrawn, also by RUN and ABORT together
    for (int both = 0; both < 2; both++) begin
      what = "abort with a command pending";
      if (both != 0) begin
        what = "RUN and ABORT together with a command pending";
      end
      start_run(0);
      `WAIT_FOR(gridout_index >= 100, run_limit(0), "UNLOAD")
      apb_write(ADDR_CTRL, CTRL_RUN);
      read_status(status);
      if (!status[STATUS_PENDING]) begin
        report_error($sformatf("run command during UNLOAD: STATUS reads %s, expected PENDING", status_text(status)));
      end
      expect_progress(count, 0, {what, ", before the abort"});
      abort_run((both != 0) ? (CTRL_RUN | CTRL_ABORT) : CTRL_ABORT);
      `WAIT_FOR(discard_countdown == 0, 100, "abort clean-up")
      wait_run_end(END_ABORTED, what);
      expect_no_run(expected_flags(END_ABORTED) | 32'(STATE_IDLE), what);
      expect_progress(count, 0, {what, ", withdrawn"});
      steady_streams();
      run_case(0, "run after an abort with a command pending");
    end

    // Abort of a framing drain. The rest of the late stream stays open and
    // fails the next run.
    atoms_start = atom_transfer_count;
    push_atoms(0, 2 * (count + 3), 2 * (count + 3) - 1);
    push_atoms(0, 2 * count, 2 * count - 1);
    atom_stop_at = atoms_start + 2 * count + 2;
    start_run(0, 1'b0);
    `WAIT_FOR(atom_transfer_count >= atom_stop_at, run_limit(0), "the drain")
    expect_drain(END_ATOM_FRAMING, "abort of a drain");
    expect_progress(count - 1, 0, "abort of a drain, in DRAIN");
    abort_run();
    `WAIT_FOR(discard_countdown == 0, 100, "abort clean-up")
    atom_stop_at = -1;
    wait_idle(status, "abort of a drain");
    if (!flags_match(status, END_DRAIN_ABORTED) && !flags_match(status, END_ATOM_FRAMING)) begin
      report_error($sformatf("abort of a drain: STATUS reads %s, expected IDLE FAILED ATOM_FRAMING, ABORTED or not",
                             status_text(status)));
    end
    expect_abort_counts(count - 1, 1'b0, 0, "abort of a drain");
    stale_atoms = atom_queue.size() - 2 * count;
    start_run(0, 1'b0);
    `WAIT_FOR(atom_queue.size() <= 2 * count, run_limit(0), "the rest of the late stream")
    wait_run_end(END_ATOM_FRAMING, "run after the abort of a drain");
    if (atom_queue.size() != 2 * count) begin
      report_error($sformatf("abort of a drain: %0d beats of the next stream taken", 2 * count - atom_queue.size()));
    end
    expect_progress((stale_atoms - 1) / 2, 0, "run after the abort of a drain");
    drop_expectations();
    run_case_queued(0, "second run after the abort of a drain");

    // abort in CLEAR after a core reset
    core_reset_assert();
    #(45.0);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    apb_write(ADDR_CTRL, CTRL_ABORT);
    repeat (CLEAR_CYCLES) @(posedge clk);
    wait_idle(status, "abort in CLEAR");
    check_status_after_reset(status, "abort in CLEAR", 1'b1);
    expect_progress(0, 0, "abort in CLEAR after a core reset");
    run_case(0, "run after an abort in CLEAR");
    expect_progress(count, count, "run after an abort in CLEAR");

    // aborts that meet the last beat of an output stream
    for (int variant = 0; variant < 3; variant++) begin
      abort_at_last_beat(variant);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Watchdogs

  // A run stuck with no beat moving on any stream for this long has hung.
  localparam int STALL_LIMIT = 60000;

  always @(posedge clk) begin
    if (!bench_done && x_check_enable && cycle - last_progress_cycle > STALL_LIMIT) begin
      bench_abort($sformatf("watchdog: no beat on any stream for %0d cycles", STALL_LIMIT));
    end
  end

  // ---------------------------------------------------------------------------
  // Main sequence

  // Each test runs in a process of its own, because Verilator inlines every
  // task into its process and one process holding all the tests made a
  // function that the C++ compiler took many minutes over.
  `define TEST_NAMES "workload", "backpressure", "registers", "cases", "config_change", "core_reset", \
                     "apb_reset", "min_reset", "framing", "abort"
  `define TEST_PROCESS(name, body) \
    initial begin \
      wait (test_started); \
      if (test_name == name) begin \
        body; \
        test_finished = 1'b1; \
      end \
    end

  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  `TEST_PROCESS("workload", test_workload())
  `TEST_PROCESS("backpressure", test_backpressure())
  `TEST_PROCESS("registers", test_registers())
  `TEST_PROCESS("cases", test_cases())
  `TEST_PROCESS("config_change", test_config_change())
  `TEST_PROCESS("core_reset", test_core_reset())
  `TEST_PROCESS("apb_reset", test_apb_reset())
  `TEST_PROCESS("min_reset", test_min_reset())
  `TEST_PROCESS("framing", test_framing())
  `TEST_PROCESS("abort", test_abort())

  initial begin
    logic [31:0] status;

    read_plusargs();
    random_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    void'(random32());
    start_clocks();
    fork
      begin
        #(watchdog_us * 1000.0);
        bench_abort($sformatf("watchdog: test still running after %0.0f us", watchdog_us));
      end
    join_none

    $display("test %s, cases %s and %s, seed %0d, clk %0.3f ns, apb_clk %0.4f ns from %0.3f ns",
             test_name, case_name[0], case_name[1], seed, period_ns, apb_period_ns, apb_phase_ns);
    load_case(0);
    if (test_name != "core_reset" && test_name != "apb_reset") begin
      load_case(1);
    end

    full_reset();
    last_progress_cycle = cycle;
    repeat (CLEAR_CYCLES) @(posedge clk);
    wait_idle(status, "power-up");
    check_status_after_reset(status, "power-up", 1'b1);

    test_started = 1'b1;
    if (!(test_name inside {`TEST_NAMES})) begin
      report_error({"unknown test ", test_name});
    end else begin
      wait (test_finished);
    end

    // every expected beat seen
    repeat (20) @(posedge clk);
    if (gridout_plan.size() != 0 || result_plan.size() != 0) begin
      report_error($sformatf("%0d grids and %0d result streams still expected at the end",
                             gridout_plan.size(), result_plan.size()));
    end
    if (atom_queue.size() != 0 || grid_in_queue.size() != 0) begin
      report_error($sformatf("%0d atom beats and %0d potential beats never taken",
                             atom_queue.size(), grid_in_queue.size()));
    end
    if (runs_checked == 0) begin
      report_error("no run was checked");
    end
    if (progress_reads != 0) begin
      note($sformatf("%0d PROGRESS reads checked, the oldest copy %0.1f ns behind the ports", progress_reads,
                     progress_oldest_ns));
    end
    finish_bench();
  end

  `undef TEST_PROCESS
  `undef TEST_NAMES
  `undef WAIT_FOR

endmodule

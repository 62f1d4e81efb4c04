`timescale 1ns / 1ps
// Four-state reset check of pme_mesh for Icarus Verilog.
module pme_mesh_xcheck_tb;

  // clock periods in whole picoseconds
  localparam realtime CLK_HIGH = 0.471;
  localparam realtime CLK_LOW = 0.472;
  localparam realtime APB_HALF = 5.0;
  localparam realtime APB_PHASE = 3.7;
  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime APB_RESET_NS = 30.0;
  localparam realtime TIMEOUT_NS = 9000.0;

  // The core reset passes two synchroniser stages and two more register
  // stages, so the design leaves reset on the fourth clk edge after rst_n
  // rises and its output registers show running logic from the fifth.
  localparam int SETTLE_CYCLES = 5;
  localparam int MIN_CHECKED_CYCLES = 300;
  localparam int HOLD_CYCLES = 60;
  localparam int GRID_BEATS = 1024;
  localparam int MAX_REPORTS = 30;

  // stimulus
  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         atom_in_valid = 1'b0;
  logic [127:0] atom_in_data = '0;
  logic         atom_in_last = 1'b0;
  logic         result_ready = 1'b0;
  logic         grid_out_ready = 1'b1;
  logic         grid_in_valid = 1'b0;
  logic [127:0] grid_in_data = '0;
  logic         grid_in_last = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;

  // design outputs
  logic         atom_in_ready;
  logic         result_valid;
  logic [127:0] result_data;
  logic         result_last;
  logic         grid_out_valid;
  logic [127:0] grid_out_data;
  logic         grid_out_last;
  logic         grid_in_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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

  // clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial begin
    #APB_PHASE;
    forever begin
      apb_clk = 1'b1;
      #APB_HALF apb_clk = 1'b0;
      #APB_HALF;
    end
  end

  // test case
  logic [31:0]  config_words [0:15];
  logic [127:0] atom_beats [0:1];
  logic [127:0] grid_beats [0:GRID_BEATS-1];
  logic [127:0] potential_beats [0:GRID_BEATS-1];
  logic [127:0] result_beats [0:4];

  initial begin
    $readmemh("tests/cases/single/config.memh", config_words);
    $readmemh("tests/cases/single/atoms.memh", atom_beats);
    $readmemh("tests/cases/single/grid.memh", grid_beats);
    $readmemh("tests/cases/single/potential.memh", potential_beats);
    $readmemh("tests/cases/single/results.memh", result_beats);
    $timeformat(-9, 3, " ns", 0);
  end

  // problem log
  int problems = 0;

  task automatic problem(input string message);
    problems++;
    if (problems <= MAX_REPORTS) begin
      $display("xcheck: %t: %s", $realtime, message);
    end
  endtask

  // control outputs
  localparam int CONTROLS = 8;

  logic [CONTROLS-1:0] control;
  logic [CONTROLS-1:0] control_unknown = '0;
  logic [CONTROLS-1:0] control_known = '0;

  assign control = {atom_in_ready, result_valid, result_last, grid_out_valid, grid_out_last, grid_in_ready, apb_pready, apb_pslverr};

  function automatic string control_name(input int index);
    case (index)
      7: return "atom_in_ready";
      6: return "result_valid";
      5: return "result_last";
      4: return "grid_out_valid";
      3: return "grid_out_last";
      2: return "grid_in_ready";
      1: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  // Once the window opens it stays open, through the second reset too.
  logic checking = 1'b0;
  int   checked_cycles = 0;

  always @(clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] === 1'b0 || control[i] === 1'b1) begin
        if (!control_known[i]) begin
          $display("xcheck: %t: %s first known (%b)", $realtime, control_name(i), control[i]);
        end
        control_known[i] = 1'b1;
        control_unknown[i] = 1'b0;
      end else if (checking && !control_unknown[i]) begin
        problem($sformatf("%s is %b", control_name(i), control[i]));
        control_unknown[i] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
    end
  end

  // stream state
  logic idle = 1'b0;
  logic atom_sent = 1'b0;
  logic grid_in_offered = 1'b0;
  logic potential_sent = 1'b0;
  int   release_cycle = 0;

  always @(posedge rst_n) begin
    repeat (SETTLE_CYCLES) @(posedge clk);
    release_cycle = checked_cycles;
    if (!checking) begin
      $display("xcheck: %t: check window opens, %0d clk cycles after rst_n rose", $realtime, SETTLE_CYCLES);
    end
    checking = 1'b1;
    idle = 1'b1;
    atom_sent = 1'b0;
    grid_in_offered = 1'b0;
    potential_sent = 1'b0;
  end

  // One problem for every stretch in which an output breaks its rule.
  logic [CONTROLS-1:0] must_be_low;
  logic [CONTROLS-1:0] rule_broken = '0;

  assign must_be_low = {idle, !potential_sent, !potential_sent, !atom_sent, !atom_sent, !grid_in_offered, 1'b0, 1'b0};

  function automatic string low_reason(input int index);
    case (index)
      7: return "before a run was commanded";
      6, 5: return "before the potential grid was sent";
      4, 3: return "before the atom was sent";
      default: return "before grid_in was offered";
    endcase
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if (checking && must_be_low[i] && control[i] === 1'b1) begin
        if (!rule_broken[i]) begin
          problem($sformatf("%s is high %s", control_name(i), low_reason(i)));
        end
        rule_broken[i] = 1'b1;
      end else begin
        rule_broken[i] = 1'b0;
      end
    end
  end

  // APB master
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_paddr <= address;
    apb_pwrite <= 1'b1;
    apb_pwdata <= data;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;

    // The design takes a write at the end of its setup phase.
    if (address == 12'h000 && data[0]) begin
      idle = 1'b0;
    end

    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) begin
      problem($sformatf("APB write of 0x%03h refused", address));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic configure_and_run(input logic full_config);
    @(posedge apb_clk);
    if (full_config) begin
      for (int i = 0; i < 6; i++) begin
        apb_write(12'h010 + 12'(4 * i), config_words[i]);
      end
      for (int i = 0; i < 3; i++) begin
        apb_write(12'h030 + 12'(4 * i), config_words[6 + i]);
      end
      apb_write(12'h008, config_words[9]);
    end
    apb_write(12'h000, 32'h1);
  endtask

  // atom sender
  task automatic send_atom;
    @(posedge clk);
    for (int beat = 0; beat < 2; beat++) begin
      atom_in_valid <= 1'b1;
      atom_in_data <= atom_beats[beat];
      atom_in_last <= beat == 1;
      do begin
        @(posedge clk);
      end while (atom_in_ready !== 1'b1);
    end
    atom_in_valid <= 1'b0;
    atom_in_data <= '0;
    atom_in_last <= 1'b0;
    atom_sent = 1'b1;
  endtask

  // grid_out receiver, ready always high
  int grid_beat = 0;
  int grid_mismatches = 0;

  always @(posedge clk) begin
    if (grid_out_valid === 1'b1 && grid_out_ready) begin
      if (grid_beat >= GRID_BEATS) begin
        problem("grid_out beat after beat 1,023");
      end else begin
        if (grid_out_data !== grid_beats[grid_beat]) begin
          grid_mismatches++;
          problem($sformatf("grid beat %0d is %h, expected %h", grid_beat, grid_out_data, grid_beats[grid_beat]));
        end
        if (grid_out_last !== (grid_beat == GRID_BEATS - 1)) begin
          problem($sformatf("grid_out_last is %b on beat %0d", grid_out_last, grid_beat));
        end
      end
      grid_beat++;
    end
  end

  task automatic receive_grid;
    grid_beat = 0;
    grid_mismatches = 0;
    wait (grid_beat == GRID_BEATS);
    $display("xcheck: %t: 1,024 grid beats taken, %0d differ from grid.memh", $realtime, grid_mismatches);
  endtask

  // grid_in sender
  task automatic send_potential;
    grid_in_offered = 1'b1;
    @(posedge clk);
    for (int beat = 0; beat < GRID_BEATS; beat++) begin
      grid_in_valid <= 1'b1;
      grid_in_data <= potential_beats[beat];
      grid_in_last <= beat == GRID_BEATS - 1;
      do begin
        @(posedge clk);
      end while (grid_in_ready !== 1'b1);
    end
    grid_in_valid <= 1'b0;
    grid_in_data <= '0;
    grid_in_last <= 1'b0;
    potential_sent = 1'b1;
    $display("xcheck: %t: potential grid sent", $realtime);
  endtask

  // first result beat, held with result_ready low
  task automatic hold_result;
    wait (result_valid === 1'b1);
    @(posedge clk);
    if (result_data !== result_beats[0] || result_last !== 1'b0) begin
      problem($sformatf("result beat 0 is %h last %b, expected %h", result_data, result_last, result_beats[0]));
    end
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      @(posedge clk);
      if (result_valid !== 1'b1 || result_data !== result_beats[0]) begin
        problem("result beat 0 not held while result_ready is low");
      end
    end
    $display("xcheck: %t: result beat 0 held for %0d cycles", $realtime, HOLD_CYCLES);
  endtask

  task automatic check_window;
    if (checked_cycles - release_cycle < MIN_CHECKED_CYCLES) begin
      problem($sformatf("only %0d clk cycles checked after the release", checked_cycles - release_cycle));
    end
  endtask

  task automatic finish_run;
    if (problems == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL (%0d problems)", problems);
    end
    $finish;
  endtask

  // scenarios
  initial begin
    #APB_RESET_NS apb_rst_n = 1'b1;
  end

  initial begin
    // scenario 1: power-up reset, then one atom at once
    #CORE_RESET_NS rst_n = 1'b1;
    $display("xcheck: %t: rst_n and apb_rst_n released", $realtime);
    fork
      configure_and_run(1'b1);
      send_atom;
      receive_grid;
    join
    check_window;
    $display("xcheck: %t: scenario 1 done, %0d problems", $realtime, problems);

    // scenario 2: core reset in gather while a result waits
    fork
      send_potential;
      hold_result;
    join
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    $display("xcheck: %t: rst_n asserted in gather", $realtime);
    #CORE_RESET_NS rst_n = 1'b1;
    $display("xcheck: %t: rst_n released", $realtime);
    fork
      configure_and_run(1'b0);
      send_atom;
      receive_grid;
    join
    repeat (MIN_CHECKED_CYCLES) @(posedge clk);
    check_window;
    $display("xcheck: %t: scenario 2 done, %0d problems", $realtime, problems);
    finish_run;
  end

  initial begin
    #TIMEOUT_NS;
    problem("timeout");
    finish_run;
  end

endmodule

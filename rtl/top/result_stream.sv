// Result stream: gather results wait in a buffer of four and leave as five
// 128-bit beats each through the port's output stage. Every atom in flight
// holds a result slot from packet issue, so the buffer never overflows while
// result_ready is low.
module result_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         step_start,
  input  logic [8:0]   last_atom,
  // results from the frame transform
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [639:0] in_result,
  // port
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         result_last,
  // slot and step events
  output logic         slot_release,
  output logic         results_done,
  // progress count: toggles for each result sent
  output logic         result_event
);

  localparam int ENTRIES = 4;

  // buffer
  logic [639:0] entry [ENTRIES];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   beat;
  logic [8:0]   result_index;
  logic         write;
  logic         stage_ready;
  logic         take;
  logic         result_end;

  assign in_ready = count != 3'(ENTRIES);
  assign write = in_valid && in_ready;
  assign take = count != '0 && stage_ready;
  assign result_end = beat == 3'd4;

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= in_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      beat          <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take && result_end) begin
        read_pointer <= read_pointer + 2'd1;
        beat         <= '0;
      end else if (take) begin
        beat <= beat + 3'd1;
      end
      count <= count + 3'(write) - 3'(take && result_end);
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      result_index <= '0;
    end else if (take && result_end) begin
      result_index <= result_index + 9'd1;
    end
  end

  // output stage, carrying the result's end and the run's last flag
  logic         stage_valid;
  logic [129:0] stage_data;

  output_stage #(
    .WIDTH(130)
  ) u_output_stage (
    .clk      (clk),
    .rst      (rst),
    .flush    (flush),
    .in_valid (count != '0),
    .in_ready (stage_ready),
    .in_data  ({result_end, result_end && result_index == last_atom, entry[read_pointer][128 * beat +: 128]}),
    .out_valid(stage_valid),
    .out_ready(result_ready),
    .out_data (stage_data)
  );

  assign result_valid = stage_valid;
  assign result_data = stage_data[127:0];
  assign result_last = stage_data[128];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= 1'b0;
      results_done <= 1'b0;
    end else begin
      slot_release <= stage_valid && result_ready && stage_data[129];
      results_done <= stage_valid && result_ready && stage_data[128];
    end
  end

  // Progress event: toggles a cycle after a result's fifth beat is taken on
  // the port. It follows slot_release, so that the unregistered
  // result_ready gets no new load. The centre counts the toggles
  // (command_crossing).
  always_ff @(posedge clk) begin
    if (rst) begin
      result_event <= 1'b0;
    end else if (slot_release) begin
      result_event <= !result_event;
    end
  end

endmodule

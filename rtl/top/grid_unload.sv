// Grid unload. Credits go to the owner of each grid row in turn, one a beat,
// and the engines answer a fixed time later, so their beats arrive in global
// order and never meet. The two west engines and the two east engines are
// merged beside them, and the beats wait in a FIFO in front of the port's
// output stage. A credit is sent only while the FIFO can hold every beat
// that is owed, and the FIFO covers the whole credit round trip, so the port
// runs one beat a cycle while grid_out_ready stays high.
module grid_unload
  import grid_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         unload,
  input  logic         step_start,
  input  logic         settled,
  // engines
  output logic [3:0]   ctl_credit,
  input  logic [3:0]   gout_valid,
  input  logic [511:0] gout_data,
  // port
  output logic         grid_out_valid,
  input  logic         grid_out_ready,
  output logic [127:0] grid_out_data,
  output logic         grid_out_last,
  output logic         unload_done,
  output logic         unload_finished
);

  // Round trip: credit register, CREDIT_TO_BEAT, merge register, FIFO write
  // and the pop, one beat a cycle all the way.
  localparam int DEPTH = CREDIT_TO_BEAT + 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // credits
  logic [10:0]           credit_count;
  logic [COUNT_BITS-1:0] owed;
  logic                  issue;
  logic [1:0]            owner;
  logic                  pop;

  // Beat n is in row n >> 2, with y in bits 5:2 and z in bits 9:6.
  assign owner = credit_count[3:2] + credit_count[7:6];
  assign issue = unload && settled && !credit_count[10] && owed != COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (step_start) begin
      credit_count <= '0;
    end else if (issue) begin
      credit_count <= credit_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ctl_credit <= '0;
      owed       <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ctl_credit[k] <= issue && owner == 2'(k);
      end
      owed <= owed + COUNT_BITS'(issue) - COUNT_BITS'(pop);
    end
  end

  // west and east merges
  logic         west_valid;
  logic [127:0] west_data;
  logic         east_valid;
  logic [127:0] east_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= unload && (gout_valid[0] || gout_valid[2]);
      east_valid <= unload && (gout_valid[1] || gout_valid[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (gout_valid[0] || gout_valid[2]) begin
      west_data <= gout_valid[0] ? gout_data[127:0] : gout_data[383:256];
    end
    if (gout_valid[1] || gout_valid[3]) begin
      east_data <= gout_valid[1] ? gout_data[255:128] : gout_data[511:384];
    end
  end

  // FIFO
  logic [127:0]            fifo [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fill;
  logic                    push;
  logic                    stage_ready;
  logic [9:0]              pop_count;

  assign push = west_valid || east_valid;
  assign pop = fill != '0 && stage_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= west_valid ? west_data : east_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      pop_count <= '0;
    end else if (pop) begin
      pop_count <= pop_count + 10'd1;
    end
  end

  // output stage
  logic         stage_valid;
  logic [128:0] stage_data;

  output_stage #(
    .WIDTH(129)
  ) u_output_stage (
    .clk      (clk),
    .rst      (rst),
    .flush    (flush),
    .in_valid (fill != '0),
    .in_ready (stage_ready),
    .in_data  ({pop_count == 10'd1023, fifo[read_pointer]}),
    .out_valid(stage_valid),
    .out_ready(grid_out_ready),
    .out_data (stage_data)
  );

  assign grid_out_valid = stage_valid;
  assign grid_out_data = stage_data[127:0];
  assign grid_out_last = stage_data[128];

  // last beat taken, on this edge or before
  logic last_taking;

  assign last_taking = stage_valid && grid_out_ready && stage_data[128];
  assign unload_finished = last_taking || unload_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_done <= 1'b0;
    end else begin
      unload_done <= last_taking;
    end
  end

endmodule

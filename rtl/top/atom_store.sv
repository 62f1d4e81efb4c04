// Atom store: one 256-bit record per atom in two macros, index bit 0
// selecting the macro. Records from the frame transform are written as they
// come and read back in order for the spline unit, in spread behind the
// writes and in gather from atom 0 to the last.
module atom_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         spread,
  input  logic         gather,
  input  logic         step_start,
  input  logic [8:0]   last_atom,
  // records from the frame transform
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [255:0] record_data,
  // records to the spline unit
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_record
);

  logic [9:0] write_index;
  logic [9:0] read_index;
  logic [9:0] read_limit;
  logic       write_now;
  logic       read_now;
  logic       read_pending;
  logic       read_macro;

  // Writes win the single port; a record comes at most every 36 cycles.
  assign record_ready = spread;
  assign write_now = record_valid && spread;
  assign read_limit = gather ? {1'b0, last_atom} + 10'd1 : write_index;
  assign read_now = (spread || gather) && !step_start && !write_now && !read_pending && !out_valid && read_index != read_limit;

  always_ff @(posedge clk) begin
    if (step_start) begin
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (write_now) begin
        write_index <= write_index + 10'd1;
      end
      if (read_now) begin
        read_index <= read_index + 10'd1;
      end
    end
  end

  // macros
  logic [7:0]   address;
  logic [1:0]   enable;
  logic [255:0] read_data [2];

  assign address = write_now ? write_index[8:1] : read_index[8:1];
  assign enable[0] = write_now && !write_index[0] || read_now && !read_index[0];
  assign enable[1] = write_now && write_index[0] || read_now && read_index[0];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    atom_store_ram u_ram (
      .clk         (clk),
      .enable      (enable[m]),
      .write_enable(write_now),
      .address     (address),
      .write_data  (record_data),
      .read_data   (read_data[m])
    );
  end

  // read register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pending <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (read_pending) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_macro <= read_index[0];
    end
  end

  // The macro output is only defined in the cycle after a read.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      out_record <= read_data[read_macro];
    end
  end

endmodule
